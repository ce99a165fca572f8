hierarchy -check -top pusch_top

# reset synchronizers are merged into the unit that uses them before mapping, so that the
# inversion of their active-low reset joins the LUT that drives it instead of standing alone as
# a LUT that placement can put anywhere
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy reset_sync*
flatten
setattr -mod -unset keep_hierarchy *

# each unit is mapped to LUTs on its own and flattened afterwards, because abc9 relaxes every
# path of a module up to the module's worst one, which in one flat module is the worst of the die
synth_ecp5 -nowidelut -noflatten -top pusch_top
flatten
opt_clean
