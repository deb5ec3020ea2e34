# ORU power grid

source flow/scripts/common.tcl
open_stage 2_3_scan_replace

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Metal1 rails are fed from upright TopMetal1 straps, which are the block's
# supply pins. The chip's TopMetal2 straps cross them and feed the block.
# TopMetal2 itself stays empty.
# At 150 mW the rails drop under 0.1 mV between straps of one net 100.8 um
# apart, and a strap under 0.1 mV between the chip's straps, far inside the
# 3% limit (32 mV). The pitch therefore follows the chip's 100 um strap
# pitch, and the straps stay narrow because their via stacks block Metal2 to
# Metal5 at every rail.
set strap_width 2.2
set strap_pitch 100.8
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 25.2 \
  -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so
# horizontal Metal5 straps cross them and carry them up to TopMetal1. The
# pitch puts at least two straps of each net over the short VDD! pins along
# the macro's pin edge.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_4_pdn
