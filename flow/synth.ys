hierarchy -check -top pusch_top

# each unit is mapped to LUTs on its own and flattened afterwards, because abc9 relaxes every
# path of a module up to the module's worst one, which in one flat module is the worst of the die
synth_ecp5 -nowidelut -noflatten -top pusch_top
flatten
opt_clean
