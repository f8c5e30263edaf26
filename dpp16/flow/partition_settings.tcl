# dpp16_partition layout settings: the 12-channel partition's, under the
# derivative's name
source flow/partition/settings.tcl

# Level
set design dpp16_partition
