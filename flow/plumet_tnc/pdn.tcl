# core grid
# Metal1 rails, TopMetal1 straps upright and TopMetal2 straps across, with the supply pins on TopMetal2.
# The chip can join TopMetal2, the kit's top layer, only at the straps' ends, so they are 10 um wide
# to keep the top's drop within its 1.0% share over half the die's width.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Each partition brings its own grid with supply pins on TopMetal1; the TopMetal2 straps that
# cross it join those pins.
define_pdn_grid -name partitions -macro -cells tnc_branch -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
