# Expect: chains FAIL
# Scan sim: chain 3 FAIL
# Opens the scan input of the first flop on chain 3
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set next [[[$iterm getInst] findITerm Y] getNet]
    foreach load [$next getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        $load disconnect
      }
    }
  }
}
