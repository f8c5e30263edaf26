{
 "purpose": "Filter restarts: filter-setting writes in mid-run over stale history (energies after the restart window must match); restarts that end pending events, which leave as records with energy invalid and the pile-up flag collected so far (one event alone, one with a lost crossing in its window, two pending events on one channel); ext_sync loading a time near the 48-bit wrap during pulses, with low bits that put the jump on the first cycle of a history frame at every decimation; a crossing late in a restart window, writes during a restart window, and a BASELINE_VALUE read right after a filter-setting write, which must not have moved the baseline. Every channel's third or later event, in both pending slots, sees a crossing under veto inside its window, which must set its pile-up and veto flags. At the end partitions 2 and 3 take the same settings and the same plateau pulses, and partition 3's POLE_ZERO goes from 800 to 810 while p is 280,000 to 440,000: those events must end invalid, and every later energy must equal partition 2's, which had M = 810 throughout. Meanwhile writes end or keep events with k = l = 1, placed where every write latency gives the same result: on channel 0 (D = 8) a POLE_ZERO write 16 samples after the window's last sample c leaves the energy, and on channel 3 (D = 32) a RESTART write 36 samples before c ends the event with energy invalid, while on channel 4 a RESTART write 16 samples after c leaves the energy.",
 "sections": [
  {"length": 23464}
 ],
 "adc_base": [8292, 8292, 8292, 8150, 8150, 8150, 8100, 8150, 8050, 8192, 8192, 8192],
 "rearm_slack": 300,
 "release_slack": 400,
 "steps": [
  {"at": 36, "sync": true},
  {"at": 104, "write": "p*.BASELINE", "value": 5},
  {"at": 304, "write": "p*.TRACE_LENGTH", "value": 64},
  {"at": 504, "write": "p*.PRETRIGGER", "value": 16},
  {"at": 704, "write": "p*.ENERGY_RISE", "value": 20},
  {"at": 904, "write": "p*.ENERGY_GAP", "value": 30},
  {"at": 2664, "write": "p0.ENERGY_RISE", "value": 24},
  {"at": 2714, "write": "p1.DECIMATION", "value": 2},
  {"at": 2764, "write": "p2.FAST_FILTER", "value": 19},
  {"at": 2814, "write": "p3.POLE_ZERO", "value": 7},
  {"at": 2964, "read": "p2.STATUS", "mask": 1, "expect": 1},
  {"at": 5300, "write": "p0.RESTART", "value": 1},
  {"at": 6064, "write": "TIME_PRESET_LO", "value": 4294963230},
  {"at": 6114, "write": "TIME_PRESET_HI", "value": 65535},
  {"at": 6264, "sync": true},
  {"at": 6464, "read": "TIME_PRESET_HI", "expect": 65535},
  {"at": 7794, "veto": 1},
  {"at": 7854, "veto": 0},
  {"at": 10294, "veto": 1},
  {"at": 10354, "veto": 0},
  {"at": 10700, "write": "p1.RESTART", "value": 1},
  {"at": 12064, "write": "p2.ENERGY_GAP", "value": 40},
  {"at": 12114, "read": "p2.c2.BASELINE_VALUE"},
  {"at": 12164, "write": "p2.c1.THRESHOLD", "value": 900},
  {"at": 12264, "write": "p2.ENERGY_RISE", "value": 20},
  {"at": 12364, "read": "p2.STATUS"},
  {"at": 12464, "read": "p2.c1.THRESHOLD"},
  {"at": 13264, "read": "p2.STATUS"},
  {"at": 13364, "read": "p2.ENERGY_GAP"},
  {"at": 14164, "counters": ["ch0", "ch1", "ch4", "ch6", "ch7"], "which": ["events", "lost", "pileup"]},
  {"at": 15364, "time": true},
  {"at": 16000, "write": "p2.FAST_FILTER", "value": 36},
  {"at": 16050, "write": "p2.c1.THRESHOLD", "value": 200},
  {"at": 16100, "write": "p2.ENERGY_RISE", "value": 50},
  {"at": 16150, "write": "p2.ENERGY_GAP", "value": 70},
  {"at": 16200, "write": "p3.ENERGY_RISE", "value": 50},
  {"at": 16250, "write": "p3.ENERGY_GAP", "value": 70},
  {"at": 16300, "write": "p2.POLE_ZERO", "value": 810},
  {"at": 16350, "write": "p3.POLE_ZERO", "value": 800},
  {"at": 18100, "write": "p3.POLE_ZERO", "value": 810},
  {"at": 19000, "write": "p0.ENERGY_RISE", "value": 1},
  {"at": 19048, "write": "p0.ENERGY_GAP", "value": 1},
  {"at": 19096, "write": "p1.DECIMATION", "value": 3},
  {"at": 19144, "write": "p1.ENERGY_RISE", "value": 1},
  {"at": 19192, "write": "p1.ENERGY_GAP", "value": 1},
  {"at": 19434, "write": "p0.POLE_ZERO", "value": 0},
  {"at": 19670, "write": "p1.RESTART", "value": 1},
  {"at": 20298, "write": "p1.RESTART", "value": 1},
  {"at": 23264, "end": true}
 ],
 "pulses": [
  {"at": 2064, "channels": "all", "shape": "fast", "amplitude": [2000, 2400, 2800, 3600, 4000, 4400, 5200, 5600, 6000, 6800, 7200, 7600]},
  {"at": 4264, "channels": "all", "shape": "fast", "amplitude": [3000, 3100, 3200, 3400, 3500, 3600, 3800, 3900, 4000, 4200, 4300, 4400]},
  {"at": 5064, "channels": [0, 6, 9], "shape": "fast", "amplitude": 5000},
  {"at": 5064, "channels": [1], "shape": "fast", "amplitude": 2500},
  {"at": 5170, "channels": [1], "shape": "fast", "amplitude": 2500},
  {"at": 6200, "channels": [0, 2, 6, 9], "shape": "fast", "amplitude": [3000, 2600, 3400, 3800]},
  {"at": 7564, "channels": "all", "shape": "fast", "amplitude": 2500},
  {"at": 7814, "channels": "all", "shape": "fast", "amplitude": 2000},
  {"at": 10064, "channels": [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11], "shape": "fast", "amplitude": 3500},
  {"at": 10314, "channels": "all", "shape": "fast", "amplitude": 2000},
  {"at": 10500, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 12664, "channels": [6], "shape": "fast", "amplitude": 2200},
  {"at": 13364, "channels": [7, 8], "shape": "fast", "amplitude": 280},
  {"at": 13864, "channels": [6], "shape": "fast", "amplitude": 2300},
  {"at": 17800, "channels": [6, 7, 8, 9, 10, 11], "shape": "plateau", "amplitude": [6000, 5000, 4000, 6000, 5000, 4000], "count": 2, "every": 2600},
  {"at": 21700, "channels": [6, 7, 8, 9, 10, 11], "shape": "plateau", "amplitude": [3000, 7000, 2000, 3000, 7000, 2000]},
  {"at": 19402, "channels": [0], "shape": "fast", "amplitude": 3000},
  {"at": 19611, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 20218, "channels": [4], "shape": "fast", "amplitude": 3000}
 ],
 "energy_checks": [
  {"channels": [9, 10, 11], "from": 17700, "until": 18100, "invalid": true},
  {"channels": [9, 10, 11], "like": [6, 7, 8], "from": 20000},
  {"channels": [3], "from": 19600, "until": 19700, "invalid": true}
 ]
}
