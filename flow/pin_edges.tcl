# Pin edges

# Patterns in placement order along each edge, west to east or south to north
set pin_edges {
  west {
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*]
    ahb_hclk ahb_hreset_n core_clk core_rst_n scan_en scan_in[*] scan_out[*]
  }
  north {
    dbru0_valid dbru0_ready dbru0_data[*] dbru1_valid dbru1_ready dbru1_data[*]
    dbru2_valid dbru2_ready dbru2_data[*] dbru3_valid dbru3_ready dbru3_data[*]
  }
  south {
    alloc0_valid alloc0_ready alloc0_last alloc0_data[*] alloc1_valid alloc1_ready alloc1_last alloc1_data[*]
    frame_start frame_index[*]
    alloc2_valid alloc2_ready alloc2_last alloc2_data[*] alloc3_valid alloc3_ready alloc3_last alloc3_data[*]
  }
  east {
    cti_valid cti_ready cti_data[*]
  }
}

# Returns the block terminals that a pattern names, bits in ascending order
proc pins_matching {block pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $glob $name]} {
      set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : -1}]
      lappend found [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
