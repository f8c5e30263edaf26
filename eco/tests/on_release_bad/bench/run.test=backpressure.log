ERROR cycle 7178: epoch 0, channel 2: unexpected  trace header 0x48020000000006bf, next expected 0x48400000000006bf
BENCH FAIL
