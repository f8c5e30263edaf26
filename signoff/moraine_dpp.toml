include = ["signoff/moraine_dpp.limits.toml", "signoff/moraine_dpp.common.toml"]
design = "designs/moraine_dpp.json"
patience = 3

# The filled layout (make top-fill). Sign-off's extraction leaves out the fill
# that the DEF holds, so slack with fill comes from make flat-timing.
[files]
synth = "build/synth/moraine_dpp.v"
def = "build/top/final/moraine_dpp_filled.def"
gds = "build/top/final/moraine_dpp_filled.gds"

[[macro]]
name = "dpp_partition"
lef = "build/partition/views/dpp_partition.lef"
gds = "build/partition/final/dpp_partition_filled.gds"
lib = { slow = "build/partition/views/dpp_partition_slow.lib", typical = "build/partition/views/dpp_partition_typ.lib", fast = "build/partition/views/dpp_partition_fast.lib" }
