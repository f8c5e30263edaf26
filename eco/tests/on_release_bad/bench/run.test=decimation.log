ERROR cycle 4865: epoch 0, channel 4: unexpected  trace header 0x54400000000011c9, next expected 0x54400000000013c7
BENCH FAIL
