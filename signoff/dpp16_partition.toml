include = ["signoff/dpp16_partition.limits.toml", "signoff/dpp_partition.common.toml"]
design = "dpp16/designs/dpp16_partition.json"

# The derivative's filled layout (make dpp16-partition-fill)
[files]
synth = "build/dpp16/partition/synth/dpp16_partition.v"
def = "build/dpp16/partition/final/dpp16_partition_filled.def"
gds = "build/dpp16/partition/final/dpp16_partition_filled.gds"

