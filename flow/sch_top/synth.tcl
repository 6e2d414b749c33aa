# yosys-slang lists the generate loop variable k of the black-boxed tile as a
# parameter of every tile instance, and the netlist reader rejects the
# override; the tile has no parameters.
setparam -unset k t:sch_tile

# The candidate merges and the trunk's drop registers stay whole, so that
# placement sees one merge a pair or junction and one register copy a
# column. yosys-slang names each instance's module after its path.
setattr -mod -set keep_hierarchy 1 {cand_merge$*} {trunk_drop$*}
