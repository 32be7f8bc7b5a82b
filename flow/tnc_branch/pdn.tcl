set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# core grid
# Metal1 rails and TopMetal1 straps upright, with the supply pins on TopMetal1 where the top's
# TopMetal2 straps join them. Metal5 runs parallel to the rails, so core straps on it would only
# block the rails' via stacks; it carries supply over the macros alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, so Metal5 straps cross
# them over the whole macro and join the TopMetal1 straps above it.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
