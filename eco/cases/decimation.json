{
 "purpose": "Decimation and energy arithmetic: D = 32 with full-scale pulses (the widest lane sums) and no pre-trigger, D = 4 with the shortest energy filter and L = 5, G = 3, the deepest fast line (L = 6, G = 4) with a negative energy under the largest pole-zero factor, and the longest trace. ENERGY_GAP and PRETRIGGER are written before the register they are clamped against, so the energy filter and the trace use the written values. On channel 10 a second pulse comes after the 500-sample trace has been read out but before P + 4 fresh samples are written, so it is lost. On partition 1, TRACE_LENGTH drops to 8 while the link still carries channel 4's trace of 256 samples, and channel 5's short trace, complete by then, follows it with no idle cycle and must carry the new length in its header. Then partition 1 goes back to TL = 256 with P = 0, and channel 4 triggers once. Its channel arms a few samples after writing resumes, and PRETRIGGER is raised to 252 while it is armed. The next crossing, after the new P is in force but with far fewer than P + 4 fresh samples written, must be lost and counted in LOST. The one after it, once 256 fresh samples are certain, must carry a trace of 252 pre-trigger samples in time order. Last, partitions 0 and 2 take traces at both ends of the pre-trigger range at TL = 256: P = 251, where TL - P - 4 = 1 sample is written after the decision, and P = 252, where none is. Partition 0 gets 251 and then a write of 300, which is clamped to 252, and partition 2 gets 252 and then 251. In each setting channels 1 and 2, and channels 6 and 8, cross ten samples apart three times, 1000 samples apart, so that each of the three channel positions of a partition takes both values and the second trace waits frozen behind the first one's readout. Every crossing must give a trace whose last samples hold the start of its pulse. Meanwhile partition 3 runs at TL = 500 with P = 100, channels 9, 10 and 11 cross ten samples apart, and TRACE_LENGTH drops to 256 before the first of the three readouts. All three traces must hold 500 samples. Partition 3 then goes back to TL = 500 and P = 511.",
 "sections": [
  {"length": 13064}
 ],
 "adc_base": [16, 0, 8292, 8200, 8200, 8200, 8300, 8300, 8300, 8192, 8192, 8192],
 "rearm_slack": 300,
 "release_slack": 400,
 "steps": [
  {"at": 36, "sync": true},
  {"at": 104, "write": "p*.BASELINE", "value": 5},
  {"at": 304, "write": "p3.ENERGY_RISE", "value": 20},
  {"at": 352, "write": "p3.ENERGY_GAP", "value": 30},
  {"at": 400, "write": "p3.DECIMATION", "value": 3},
  {"at": 448, "write": "p0.c0.OFFSET", "value": 0},
  {"at": 496, "write": "p0.DECIMATION", "value": 3},
  {"at": 544, "write": "p0.ENERGY_RISE", "value": 10},
  {"at": 592, "write": "p0.ENERGY_GAP", "value": 12},
  {"at": 640, "write": "p1.DECIMATION", "value": 0},
  {"at": 688, "write": "p1.ENERGY_GAP", "value": 1},
  {"at": 736, "write": "p1.ENERGY_RISE", "value": 1},
  {"at": 784, "write": "p2.ENERGY_RISE", "value": 20},
  {"at": 832, "write": "p2.ENERGY_GAP", "value": 30},
  {"at": 880, "write": "p2.POLE_ZERO", "value": 65535},
  {"at": 928, "write": "p2.DECIMATION", "value": 0},
  {"at": 976, "write": "p3.PRETRIGGER", "value": 511},
  {"at": 1024, "write": "p3.TRACE_LENGTH", "value": 500},
  {"at": 1072, "write": "p0.PRETRIGGER", "value": 0},
  {"at": 1120, "write": "p1.FAST_FILTER", "value": 53},
  {"at": 1168, "write": "p2.FAST_FILTER", "value": 70},
  {"at": 1264, "read": "p3.PRETRIGGER"},
  {"at": 1314, "read": "p0.c0.OFFSET", "expect": 0},
  {"at": 1364, "read": "p1.ENERGY_GAP"},
  {"at": 1964, "read": "p0.c1.BASELINE_VALUE"},
  {"at": 2014, "read": "p0.c0.BASELINE_VALUE"},
  {"at": 3160, "write": "p1.TRACE_LENGTH", "value": 8},
  {"at": 3800, "write": "p1.TRACE_LENGTH", "value": 256},
  {"at": 3848, "write": "p1.PRETRIGGER", "value": 0},
  {"at": 4510, "write": "p1.PRETRIGGER", "value": 252},
  {"at": 5064, "counters": ["ch3", "ch6"], "which": ["events", "lost", "pileup"]},
  {"at": 5560, "counters": ["ch4"], "which": ["lost"]},
  {"at": 5704, "write": "p0.PRETRIGGER", "value": 251},
  {"at": 5752, "write": "p2.PRETRIGGER", "value": 252},
  {"at": 5800, "read": "p0.PRETRIGGER", "expect": 251},
  {"at": 5848, "read": "p2.PRETRIGGER", "expect": 252},
  {"at": 6300, "write": "p3.PRETRIGGER", "value": 100},
  {"at": 7300, "write": "p3.TRACE_LENGTH", "value": 256},
  {"at": 8800, "write": "p0.PRETRIGGER", "value": 300},
  {"at": 8848, "write": "p2.PRETRIGGER", "value": 251},
  {"at": 8896, "read": "p0.PRETRIGGER", "expect": 252},
  {"at": 8944, "read": "p2.PRETRIGGER", "expect": 251},
  {"at": 11800, "write": "p3.TRACE_LENGTH", "value": 500},
  {"at": 11850, "write": "p3.PRETRIGGER", "value": 511},
  {"at": 12000, "counters": ["ch1", "ch2", "ch6", "ch8"], "which": ["events", "lost"]},
  {"at": 12864, "end": true}
 ],
 "pulses": [
  {"at": 2664, "channels": [0, 1], "shape": "plateau", "amplitude": 40000},
  {"at": 2664, "channels": [2, 7], "shape": "detector", "amplitude": 3000},
  {"at": 2664, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 2664, "channels": [3], "shape": "spike", "amplitude": 3000},
  {"at": 2664, "channels": [6], "shape": "fast", "amplitude": 400},
  {"at": 2704, "channels": [6], "shape": "detector", "amplitude": -2000},
  {"at": 2664, "channels": [8, 10], "shape": "fast", "amplitude": 5000},
  {"at": 3240, "channels": [5], "shape": "fast", "amplitude": 3000},
  {"at": 3400, "channels": [10], "shape": "fast", "amplitude": 4000},
  {"at": 3500, "channels": [9], "shape": "fast", "amplitude": 3000},
  {"at": 3950, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 4590, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 5100, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 6000, "every": 1000, "count": 3, "channels": [1, 6], "shape": "fast", "amplitude": 3000},
  {"at": 6010, "every": 1000, "count": 3, "channels": [2, 8], "shape": "fast", "amplitude": 3000},
  {"at": 7000, "channels": [9], "shape": "fast", "amplitude": 3000},
  {"at": 7010, "channels": [10], "shape": "fast", "amplitude": 3000},
  {"at": 7020, "channels": [11], "shape": "fast", "amplitude": 3000},
  {"at": 9200, "every": 1000, "count": 3, "channels": [1, 6], "shape": "fast", "amplitude": 3000},
  {"at": 9210, "every": 1000, "count": 3, "channels": [2, 8], "shape": "fast", "amplitude": 3000}
 ]
}
