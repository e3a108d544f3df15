# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring and top straps are sized for 155 mA through six VDD pads at a 2%
# drop, so they are far wider than the platform's 2.2 um. VSS is the inner
# ring, which the pad straps rely on. The rings keep 5 um apart, the kit's
# space beside a TopMetal2 line wider than 5 um over a run of more than 50 um
# (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {12.0 12.0} \
  -spacings {5.0 5.0} -core_offsets {5.0 5.0} -starts_with GROUND -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 80.0 -offset 20.0 \
  -extend_to_core_ring
# Each stack from a rail to a TopMetal1 strap holds four columns of cuts. At
# the strap's full 8 um they closed Metal2 to Metal5 at every rail, a fifth
# of the vertical tracks, and the corridors overflowed under the straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The stock grid does not reach the SRAMs' Metal4 stripes (VDD!, VDDARRAY!,
# VSS!). Metal5 straps cross them and meet the TopMetal1 straps above, and
# signals keep the Metal5 tracks between the straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
