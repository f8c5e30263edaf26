{
 "purpose": "The register map: identification and status, scratch, error responses for unaligned and undecoded addresses and for partial strobes, reset values, clamping (stored for FAST_FILTER, ENERGY_RISE, TRACE_LENGTH and BASELINE, applied on use and read back for ENERGY_GAP and PRETRIGGER), read-only registers, and the time base with its snapshot rule across a 32-bit carry. While the time runs up to the carry, channel 1 and then channel 0 of partition 0 cross 10 samples apart at reset settings (TL = 256, P = 64), and TRACE_LENGTH drops to 8 while channel 0's complete trace waits behind channel 1's readout. Channel 0's trace must still hold the 256 samples from 64 before its trigger. Partition 2 does the same with channels 7 and 6, with TRACE_LENGTH raised to 500. Both partitions then go back to 256. Channels 3, 4 and 5 cross just before, and partition 1 drops to TRACE_LENGTH = 8 after their decisions and before the first readout. Channel 8 crosses behind 7 and 6, and partition 2 is written to 400 before channel 7's readout starts. Every one of these traces must keep 256 samples.",
 "sections": [
  {"length": 10736}
 ],
 "adc_base": [8292, 8292, 8292, 8292, 8000, 8292, 8292, 8292, 8292, 8292, 8292, 8192],
 "rearm_slack": 300,
 "release_slack": 400,
 "steps": [
  {"at": 36, "sync": true},
  {"read": "ID", "expect": 1296322640, "at": 104},
  {"read": "VERSION", "expect": 65536, "at": 128},
  {"read": "STATUS", "mask": 15, "expect": 9, "at": 152},
  {"write": "SCRATCH", "value": 3735928559, "at": 176},
  {"read": "SCRATCH", "expect": 3735928559, "at": 200},
  {"read": "ID", "address": 2, "resp": "slverr", "at": 224},
  {"write": "SCRATCH", "address": 41, "value": 1, "resp": "slverr", "at": 272},
  {"read": "SCRATCH", "expect": 3735928559, "at": 320},
  {"read": "ID", "address": 12, "resp": "decerr", "at": 344},
  {"read": "ID", "address": 44, "resp": "decerr", "at": 392},
  {"read": "ID", "address": 256, "resp": "decerr", "at": 440},
  {"read": "ID", "address": 4092, "resp": "decerr", "at": 488},
  {"read": "ID", "address": 8192, "resp": "decerr", "at": 536},
  {"read": "ID", "address": 32768, "resp": "decerr", "at": 584},
  {"read": "ID", "address": 65532, "resp": "decerr", "at": 632},
  {"write": "SCRATCH", "address": 8192, "value": 5, "resp": "decerr", "at": 680},
  {"read": "p0.c0.THRESHOLD", "address": 4165, "resp": "slverr", "at": 728},
  {"read": "p*.PART_ID", "at": 776},
  {"read": "p2.CHANNEL_ENABLE", "at": 968},
  {"read": "p2.FAST_FILTER", "at": 1016},
  {"read": "p2.DECIMATION", "at": 1064},
  {"read": "p2.ENERGY_RISE", "at": 1112},
  {"read": "p2.ENERGY_GAP", "at": 1160},
  {"read": "p2.POLE_ZERO", "at": 1208},
  {"read": "p2.TRACE_LENGTH", "at": 1256},
  {"read": "p2.PRETRIGGER", "at": 1304},
  {"read": "p2.BASELINE", "at": 1352},
  {"read": "ch0.OFFSET", "at": 1400},
  {"read": "ch11.OFFSET", "at": 1448},
  {"read": "ch0.THRESHOLD", "at": 1496},
  {"read": "ch11.THRESHOLD", "at": 1544},
  {"read": "ch0.HYSTERESIS", "at": 1592},
  {"read": "ch11.HYSTERESIS", "at": 1640},
  {"read": "p1.STATUS", "at": 1688},
  {"read": "FIFO_LEVEL01", "expect": 0, "at": 1736},
  {"read": "FIFO_LEVEL23", "expect": 0, "at": 1784},
  {"read": "TIME_PRESET_LO", "expect": 0, "at": 1832},
  {"write": "ch5.THRESHOLD", "value": 777, "strobe": 1, "resp": "slverr", "at": 1880},
  {"write": "ch5.THRESHOLD", "value": 778, "strobe": 12, "resp": "slverr", "at": 1928},
  {"read": "ch5.THRESHOLD", "expect": 200, "at": 1976},
  {"write": "ch5.THRESHOLD", "value": 779, "strobe": 3, "at": 2024},
  {"read": "ch5.THRESHOLD", "expect": 779, "at": 2072},
  {"write": "p1.FAST_FILTER", "value": 119, "at": 2120},
  {"read": "p1.FAST_FILTER", "at": 2168},
  {"write": "p1.FAST_FILTER", "value": 1, "at": 2216},
  {"read": "p1.FAST_FILTER", "at": 2264},
  {"write": "p1.TRACE_LENGTH", "value": 3, "at": 2312},
  {"read": "p1.TRACE_LENGTH", "at": 2360},
  {"write": "p1.TRACE_LENGTH", "value": 510, "at": 2408},
  {"read": "p1.TRACE_LENGTH", "at": 2456},
  {"write": "p1.TRACE_LENGTH", "value": 258, "at": 2504},
  {"read": "p1.TRACE_LENGTH", "at": 2552},
  {"write": "p1.BASELINE", "value": 2, "at": 2600},
  {"read": "p1.BASELINE", "at": 2648},
  {"write": "p1.BASELINE", "value": 15, "at": 2696},
  {"read": "p1.BASELINE", "at": 2744},
  {"write": "p1.DECIMATION", "value": 7, "at": 2792},
  {"read": "p1.DECIMATION", "at": 2840},
  {"write": "p1.POLE_ZERO", "value": 65535, "at": 2888},
  {"read": "p1.POLE_ZERO", "at": 2936},
  {"write": "p1.BASELINE", "value": 5, "at": 2984},
  {"write": "p1.PART_ID", "value": 4660, "resp": ["okay", "slverr", "decerr"], "at": 3032},
  {"read": "p1.PART_ID", "at": 3080},
  {"write": "ID", "value": 4660, "resp": ["okay", "slverr", "decerr"], "at": 3128},
  {"read": "ID", "expect": 1296322640, "at": 3152},
  {"write": "p1.c2.COUNTER_CLEAR", "value": 2, "at": 3176},
  {"counters": ["ch5"], "which": ["events", "lost", "pileup", "dead"], "at": 3224},
  {"write": "TIME_PRESET_LO", "value": 4294963200, "at": 3560},
  {"write": "TIME_PRESET_HI", "value": 0, "at": 3608},
  {"read": "TIME_PRESET_LO", "at": 3656},
  {"read": "TIME_PRESET_HI", "at": 3704},
  {"at": 3764, "write": "p1.DECIMATION", "value": 1},
  {"at": 3864, "sync": true},
  {"time": true, "at": 4064},
  {"write": "p3.ENERGY_GAP", "value": 5, "at": 4200},
  {"read": "p3.ENERGY_GAP", "at": 4248},
  {"write": "p3.ENERGY_RISE", "value": 0, "at": 4296},
  {"read": "p3.ENERGY_RISE", "at": 4344},
  {"read": "p3.ENERGY_GAP", "at": 4392},
  {"write": "p3.ENERGY_RISE", "value": 255, "at": 4440},
  {"read": "p3.ENERGY_GAP", "at": 4488},
  {"write": "p3.ENERGY_GAP", "value": 500, "at": 4536},
  {"read": "p3.ENERGY_GAP", "at": 4584},
  {"write": "p3.TRACE_LENGTH", "value": 8, "at": 4632},
  {"write": "p3.PRETRIGGER", "value": 100, "at": 4680},
  {"read": "p3.PRETRIGGER", "at": 4728},
  {"write": "p3.TRACE_LENGTH", "value": 400, "at": 4776},
  {"read": "p3.PRETRIGGER", "at": 4824},
  {"write": "p3.CHANNEL_ENABLE", "value": 15, "at": 4872},
  {"read": "p3.CHANNEL_ENABLE", "at": 4920},
  {"at": 5000, "write": "p1.ENERGY_RISE", "value": 1},
  {"at": 5048, "write": "p1.ENERGY_GAP", "value": 1},
  {"at": 5250, "write": "p1.TRACE_LENGTH", "value": 8},
  {"at": 5350, "write": "p2.TRACE_LENGTH", "value": 400},
  {"at": 5440, "write": "p0.TRACE_LENGTH", "value": 8},
  {"at": 5490, "write": "p2.TRACE_LENGTH", "value": 500},
  {"at": 6100, "write": "p0.TRACE_LENGTH", "value": 256},
  {"at": 6150, "write": "p2.TRACE_LENGTH", "value": 256},
  {"at": 7300, "write": "p1.TRACE_LENGTH", "value": 258},
  {"read": "TIME_LO", "expect": [4294967040, 4294967295], "at": 7844},
  {"read": "TIME_HI", "expect": 0, "at": 8064},
  {"time": true, "at": 8112},
  {"read": "ch4.BASELINE_VALUE", "at": 8208},
  {"read": "ch0.BASELINE_VALUE", "at": 8256},
  {"counters": ["ch0", "ch5"], "which": ["events", "lost", "pileup"], "at": 8304},
  {"at": 9134, "read": "ch11.BASELINE_VALUE"},
  {"at": 9184, "write": "ch1.HYSTERESIS", "value": 167},
  {"at": 9232, "write": "ch1.OFFSET", "value": 16368},
  {"at": 9280, "write": "ch1.THRESHOLD", "value": 4660},
  {"at": 9328, "write": "ch3.HYSTERESIS", "value": 23130},
  {"at": 9376, "write": "ch3.OFFSET", "value": 10922},
  {"at": 9424, "write": "ch3.THRESHOLD", "value": 65244},
  {"at": 9472, "write": "ch7.HYSTERESIS", "value": 42405},
  {"at": 9520, "write": "ch7.OFFSET", "value": 5461},
  {"at": 9568, "write": "ch7.THRESHOLD", "value": 3855},
  {"at": 9616, "write": "ch11.HYSTERESIS", "value": 65535},
  {"at": 9664, "write": "ch11.OFFSET", "value": 1},
  {"at": 9712, "write": "ch11.THRESHOLD", "value": 32769},
  {"at": 9760, "read": "ch1.HYSTERESIS"},
  {"at": 9808, "read": "ch1.OFFSET"},
  {"at": 9856, "read": "ch1.THRESHOLD"},
  {"at": 9904, "read": "ch3.HYSTERESIS"},
  {"at": 9952, "read": "ch3.OFFSET"},
  {"at": 10000, "read": "ch3.THRESHOLD"},
  {"at": 10048, "read": "ch7.HYSTERESIS"},
  {"at": 10096, "read": "ch7.OFFSET"},
  {"at": 10144, "read": "ch7.THRESHOLD"},
  {"at": 10192, "read": "ch11.HYSTERESIS"},
  {"at": 10240, "read": "ch11.OFFSET"},
  {"at": 10288, "read": "ch11.THRESHOLD"},
  {"at": 10536, "end": true}
 ],
 "pulses": [
  {"at": 5150, "channels": [3], "shape": "fast", "amplitude": 2500},
  {"at": 5160, "channels": [4], "shape": "fast", "amplitude": 2500},
  {"at": 5170, "channels": [5], "shape": "fast", "amplitude": 2500},
  {"at": 5200, "channels": [1], "shape": "fast", "amplitude": 2500},
  {"at": 5210, "channels": [0], "shape": "fast", "amplitude": 2500},
  {"at": 5250, "channels": [7], "shape": "fast", "amplitude": 2500},
  {"at": 5260, "channels": [6], "shape": "fast", "amplitude": 2500},
  {"at": 5270, "channels": [8], "shape": "fast", "amplitude": 2500},
  {"at": 7564, "channels": [0, 5], "shape": "fast", "amplitude": 2500}
 ]
}
