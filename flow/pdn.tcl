# Power grid

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 straps, and an M8/M9 mesh with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 10.8 um apart, one under every M8 strap pair. Each strap takes a via stack down
# to every rail of its net, and at 5.4 um these stacks left the router 11 violations beside them,
# 3 of them shorts to VDD on M3 (run routed-clock-layers). The rails carry little current, so the
# wider pitch costs little drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stacked vias to the mesh need a wider cut pitch than pdngen's default, which breaks V6 and V8 spacing.
# A stack from M5 to M8 is at most four cuts tall: under a 0.8 um M8 strap a full stack leaves M6 pieces
# 774 nm tall, over the deck's M6 maximum width of 640 nm (M6.W.2, run signoff-routed-two-lanes), and
# four rows leave 294 nm, which also frees M6 tracks under the straps.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps across the macros' M4 supply pins, tied to the mesh
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 4 -max_columns 4
