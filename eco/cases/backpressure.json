{
 "purpose": "The stream is stalled while the first packet is presented, so its event SRAM takes no writes and the partition links of partitions 0 and 1 are held off. Partitions 2 and 3 fill their queues in the other SRAM with four traces each until their links are held off too. Channel 6 then has two records held in its link after both windows have closed, so a later crossing is lost. Register traffic goes on meanwhile. After release every packet must arrive, then a second wave runs under a random ready pattern. While the stream is stalled, TRACE_LENGTH of partition 0 drops to 8. The traces of channels 1 and 2, captured long before and waiting behind the held link, must still come out with 256 samples from 64 before their triggers. TRACE_LENGTH goes back to 256 before the second wave.",
 "sections": [
  {"length": 14064}
 ],
 "adc_base": 8292,
 "rearm_slack": [6200, 6200, 6200, 6200, 6200, 6200, 300, 300, 300, 800, 800, 800],
 "release_slack": 800,
 "held_links": [{"partition": 2, "from": 3992, "until": 6464}],
 "steps": [
  {"at": 36, "sync": true},
  {"at": 104, "write": "p*.BASELINE", "value": 5},
  {"at": 304, "write": "p2.ENERGY_GAP", "value": 200},
  {"at": 1464, "tready": 0},
  {"at": 2064, "write": "SCRATCH", "value": 2779096485},
  {"at": 2104, "read": "SCRATCH", "expect": 2779096485},
  {"at": 3000, "write": "p0.TRACE_LENGTH", "value": 8},
  {"at": 4564, "read": "FIFO_LEVEL01", "mask": 511, "expect": [64, 65]},
  {"at": 4614, "read": "FIFO_LEVEL01", "mask": 33488896, "expect": [0, 4259840]},
  {"at": 4664, "read": "FIFO_LEVEL23", "mask": 511, "expect": [195, 256]},
  {"at": 4714, "read": "FIFO_LEVEL23", "mask": 33488896, "expect": [12779520, 16777216]},
  {"at": 4764, "counters": ["ch0", "ch8"], "which": ["events", "lost"]},
  {"at": 5164, "write": "p1.c2.THRESHOLD", "value": 210},
  {"at": 5264, "read": "p1.c2.THRESHOLD"},
  {"at": 5364, "read": "STATUS", "mask": 1, "expect": 1},
  {"at": 5964, "counters": ["ch6"], "which": ["events", "lost", "pileup"]},
  {"at": 6464, "tready": 1},
  {"at": 8400, "write": "p0.TRACE_LENGTH", "value": 256},
  {"at": 8864, "read": "FIFO_LEVEL01", "expect": 0},
  {"at": 8914, "read": "FIFO_LEVEL23", "expect": 0},
  {"at": 8964, "tready": "random", "duty": 128},
  {"at": 12664, "counters": ["ch9"], "which": ["events", "lost", "pileup"]},
  {"at": 13164, "read": "FIFO_LEVEL01", "expect": 0},
  {"at": 13214, "read": "FIFO_LEVEL23", "expect": 0},
  {"at": 13364, "end": true}
 ],
 "pulses": [
  {"at": 1564, "channels": [0], "shape": "detector", "amplitude": 2000},
  {"at": 1664, "channels": [9, 10, 11], "shape": "fast", "amplitude": [6800, 7200, 7600]},
  {"at": 1764, "channels": [1, 2, 3, 4, 5], "shape": "detector", "amplitude": [2400, 2800, 3600, 4000, 4400]},
  {"at": 2664, "channels": [6], "shape": "fast", "amplitude": 5200},
  {"at": 2700, "channels": [7], "shape": "fast", "amplitude": 5600},
  {"at": 3000, "channels": [9, 10, 11], "shape": "fast", "amplitude": [5200, 5600, 6000]},
  {"at": 3500, "channels": [6], "shape": "fast", "amplitude": 4000},
  {"at": 3800, "channels": [8], "shape": "fast", "amplitude": 4800},
  {"at": 5800, "channels": [6], "shape": "fast", "amplitude": 4400},
  {"at": 9064, "channels": "all", "shape": "detector", "amplitude": [8000, 7600, 7200, 6400, 6000, 5600, 4800, 4400, 4000, 3200, 2800, 2400]}
 ]
}
