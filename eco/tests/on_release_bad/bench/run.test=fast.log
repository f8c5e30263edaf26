ERROR cycle 3000: epoch 0, channel 3: packets missing (1 traces and 1 records received, 1 and 1 more expected)
BENCH FAIL
