# solver region
# The solver reads each branch's bank through the port registers above that branch, and the placer
# spread its cells over the whole strip (5% to 95% of them between x 444 and 3,861 um in rebuild 5),
# so that its own control nets crossed the strip. Its cells are kept to the middle half of the strip,
# where the floorplan places the solver, in a region that other cells may share.
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_bottom 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tnc_branch"} {
        set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
    }
}
set solver_left [expr {[$core xMin] + round(0.25 * [$core dx])}]
set solver_right [expr {[$core xMin] + round(0.75 * [$core dx])}]
set region [odb::dbRegion_create $block solver]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $solver_left $strip_bottom $solver_right [$core yMax]
set group [odb::dbGroup_create $region solver]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_dcd_solver/* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "solver region %.1f to %.1f um, %d cells" [ord::dbu_to_microns $solver_left] \
    [ord::dbu_to_microns $solver_right] $members]
