{
 "purpose": "Crossings around an ext_sync time load. With the load sample at cycle 1601, fast pulses on channels 0 to 6 cross at cycles 1594 to 1600: the three older ones are recorded in the old time base with energy invalid and traces that run on past the load, and the four on the samples just before the load leave no packet and no count. Partition 3 has k = l = 2, 500-sample traces and P = 400, so channel 9 gets a valid energy from a window that closes before the load, channel 10 triggers after the restart window in the new base with a pre-trigger that starts in the old one, and channel 11 at cycle 1595 ends invalid. After traffic in the new base, a second ext_sync loads exactly the value the count takes anyway, which must restart and drop nothing, with crossings one and three samples before it. Counters and the time are read at the end. Then four more loads end events whose windows have closed: partition 3 has k = l = 1 at D = 8, partition 2 the same at D = 4, and partition 1 k = 4 and l = 6 at D = 4, all with 16-sample traces and P = 4. With k + l = 2 the energy is taken after the window's last sample c, so a load 6 to 9 samples after c still ends the event with energy invalid (channels 6, 7 and 9), and one 12 or more samples after c leaves the energy (channels 6, 8, 9 and 11 at 12, channels 7 and 10 later); channel 10's window is still open at a load 4 samples after c. With k + l = 10 the energy is taken before c, so a load 1 to 5 samples after c ends the event (channels 3 and 4) and 6 to 9 samples after c leaves it (channels 3, 4 and 5). Two last loads end open windows under veto: veto on the four samples before the load leaves the veto flag clear (channel 3), and veto from the fifth sample before it, the restart sample, sets it (channel 4).",
 "sections": [
  {"length": 14011}
 ],
 "rearm_slack": 300,
 "steps": [
  {"at": 36, "sync": true},
  {"at": 104, "write": "p3.TRACE_LENGTH", "value": 500},
  {"at": 152, "write": "p3.PRETRIGGER", "value": 400},
  {"at": 200, "write": "p3.ENERGY_RISE", "value": 2},
  {"at": 248, "write": "p3.ENERGY_GAP", "value": 2},
  {"at": 296, "write": "TIME_PRESET_LO", "value": 3454992675},
  {"at": 344, "write": "TIME_PRESET_HI", "value": 171},
  {"at": 1600, "sync": true},
  {"at": 5300, "write": "TIME_PRESET_LO", "value": 3454996675},
  {"at": 5600, "sync": true},
  {"at": 6100, "time": true},
  {"at": 6700, "counters": "ch*", "which": ["events", "lost", "pileup"]},
  {"at": 9600, "write": "p1.DECIMATION", "value": 0},
  {"at": 9648, "write": "p1.ENERGY_RISE", "value": 4},
  {"at": 9696, "write": "p1.ENERGY_GAP", "value": 6},
  {"at": 9744, "write": "p2.DECIMATION", "value": 0},
  {"at": 9792, "write": "p2.ENERGY_RISE", "value": 1},
  {"at": 9840, "write": "p2.ENERGY_GAP", "value": 1},
  {"at": 9888, "write": "p3.ENERGY_RISE", "value": 1},
  {"at": 9936, "write": "p3.ENERGY_GAP", "value": 1},
  {"at": 9984, "write": "p1.TRACE_LENGTH", "value": 16},
  {"at": 10032, "write": "p1.PRETRIGGER", "value": 4},
  {"at": 10080, "write": "p2.TRACE_LENGTH", "value": 16},
  {"at": 10128, "write": "p2.PRETRIGGER", "value": 4},
  {"at": 10176, "write": "p3.TRACE_LENGTH", "value": 16},
  {"at": 10224, "write": "p3.PRETRIGGER", "value": 4},
  {"at": 10802, "sync": true},
  {"at": 11205, "sync": true},
  {"at": 11610, "sync": true},
  {"at": 12010, "sync": true},
  {"at": 12407, "veto": 1},
  {"at": 12410, "sync": true},
  {"at": 12411, "veto": 0},
  {"at": 12806, "veto": 1},
  {"at": 12810, "sync": true},
  {"at": 12811, "veto": 0},
  {"at": 13811, "end": true}
 ],
 "pulses": [
  {"at": 1551, "channels": [9], "shape": "fast", "amplitude": 3000},
  {"at": 1594, "channels": [0], "shape": "fast", "amplitude": 3000},
  {"at": 1595, "channels": [1, 11], "shape": "fast", "amplitude": 3000},
  {"at": 1596, "channels": [2], "shape": "fast", "amplitude": 3000},
  {"at": 1597, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 1598, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 1599, "channels": [5], "shape": "fast", "amplitude": 3000},
  {"at": 1600, "channels": [6], "shape": "fast", "amplitude": 3000},
  {"at": 1701, "channels": [10], "shape": "fast", "amplitude": 3000},
  {"at": 2401, "channels": [7], "shape": "fast", "amplitude": 3000},
  {"at": 4200, "channels": "all", "shape": "fast", "amplitude": 2500},
  {"at": 5598, "channels": [8], "shape": "fast", "amplitude": 3000},
  {"at": 5600, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 10757, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 10761, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 10773, "channels": [10], "shape": "fast", "amplitude": 3000},
  {"at": 10781, "channels": [9], "shape": "fast", "amplitude": 3000},
  {"at": 10789, "channels": [6], "shape": "fast", "amplitude": 3000},
  {"at": 11159, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 11163, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 11183, "channels": [7, 9], "shape": "fast", "amplitude": 3000},
  {"at": 11191, "channels": [6], "shape": "fast", "amplitude": 3000},
  {"at": 11562, "channels": [5], "shape": "fast", "amplitude": 3000},
  {"at": 11566, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 11570, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 11586, "channels": [9], "shape": "fast", "amplitude": 3000},
  {"at": 11590, "channels": [7], "shape": "fast", "amplitude": 3000},
  {"at": 11594, "channels": [6], "shape": "fast", "amplitude": 3000},
  {"at": 11963, "channels": [4], "shape": "fast", "amplitude": 3000},
  {"at": 11967, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 11983, "channels": [9, 11], "shape": "fast", "amplitude": 3000},
  {"at": 11991, "channels": [6, 8, 10], "shape": "fast", "amplitude": 3000},
  {"at": 11995, "channels": [7], "shape": "fast", "amplitude": 3000},
  {"at": 12381, "channels": [3], "shape": "fast", "amplitude": 3000},
  {"at": 12781, "channels": [4], "shape": "fast", "amplitude": 3000}
 ],
 "energy_checks": [
  {"channels": [0, 1, 2, 11], "from": 1590, "until": 1600, "invalid": true},
  {"channels": [6, 9], "from": 10700, "until": 11700, "invalid": true},
  {"channels": [3, 4], "from": 11560, "until": 11600, "invalid": true},
  {"channels": [7, 10], "from": 11990, "until": 12000, "invalid": true}
 ]
}
