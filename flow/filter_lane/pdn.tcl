# Filter lane power grid

# Connect cells and banks
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps, which are the lane's supply pins. The
# straps stay 4 um wide: at 6 um they took a fifth of the TopMetal1 tracks that
# cross the banks, and global routing no longer converged (runs closure-2 to
# closure-5); fed at both ends they keep the drop within the lane's share.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over each bank, across its Metal4 supply pins
define_pdn_grid -macro -name banks -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
