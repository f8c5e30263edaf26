ERROR cycle 5802: epoch 0, channel 0: unexpected  trace header 0x40020000fffff541, next expected 0x40400000fffff541
ERROR cycle 20000: watchdog: the run did not reach its end
BENCH FAIL
