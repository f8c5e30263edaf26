include = ["signoff/moraine_dpp16.limits.toml", "signoff/top_level.common.toml"]
design = "dpp16/designs/moraine_dpp16.json"
patience = 3

# The derivative's filled layout (make dpp16-top-fill)
[files]
synth = "build/dpp16/synth/moraine_dpp16.v"
def = "build/dpp16/top/final/moraine_dpp16_filled.def"
gds = "build/dpp16/top/final/moraine_dpp16_filled.gds"

[[macro]]
name = "dpp16_partition"
lef = "build/dpp16/partition/views/dpp16_partition.lef"
gds = "build/dpp16/partition/final/dpp16_partition_filled.gds"
lib = { slow = "build/dpp16/partition/views/dpp16_partition_slow.lib", typical = "build/dpp16/partition/views/dpp16_partition_typ.lib", fast = "build/dpp16/partition/views/dpp16_partition_fast.lib" }
