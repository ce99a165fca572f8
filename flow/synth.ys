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
synth_ecp5 -nowidelut -noflatten -top pusch_top -run begin:map_ffs
# a synchronous reset shared by fewer than 9 flip-flops goes into the D logic: every flip-flop of a
# logic tile shares one LSR signal, so a reset of one or two flip-flops takes a tile of eight, and
# at 69% of the flip-flops the placer's strict legalisation found no tile for some of them
dfflegalize -minsrst 9 -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x
synth_ecp5 -nowidelut -noflatten -top pusch_top -run map_ffs:
flatten

# each module drives its flip-flops' reset through an inverter of its own, so the submodules of a
# unit got up to eight reset signals and a flip-flop of one could not share a logic tile with one
# of another; the identical inverters are merged after flattening
select -set reset_luts t:TRELLIS_FF %ci2:+TRELLIS_FF[LSR]:+LUT4[Z] t:LUT4 %i
opt_merge -share_all @reset_luts
opt_clean
