include = ["signoff/dpp_partition.limits.toml", "signoff/dpp_partition.common.toml"]
design = "designs/dpp_partition.json"

# The filled layout (make partition-fill). Sign-off's extraction leaves out the
# fill that the DEF holds, so slack with fill comes from make partition-timing.
[files]
synth = "build/partition/synth/dpp_partition.v"
def = "build/partition/final/dpp_partition_filled.def"
gds = "build/partition/final/dpp_partition_filled.gds"
