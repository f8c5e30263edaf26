{
 "purpose": "The test access port: IDCODE, BYPASS, a BIST start refused during core reset, then BIST started in mid-traffic with trst_n pulsed during the run; the stream must stay silent until the core restarts, and traffic must resume. A second run follows without a reset in between: the status read during it must show nothing done and nothing passed, and it must end as clean as the first, so that no engine state left over from the first run (march element, background, address, fail bits) goes unseen. After it, rst_n and axil_rst_n are pulsed while SCAN_MODE holds test_mode high, where the pins reset the core and the AXI4-Lite side directly, STATUS must show the core not ready during the pulse, and a written threshold and SCRATCH must read their reset values afterwards. Then BIST_START is sent five times, each with its Update-DR shortly after a release of rst_n (about 50, 70, 85, 108 and 146 ns after it). A start after the release is not refused, so every run must start, hold the core and end with done and every pass bit set. A sixth start has its Update-DR about 8 ns after the release, a tck cycle before the acknowledge reaches tck, and must run as well.",
 "sections": [
  {"length": 3864},
  {"length": 9500},
  {"length": 5203},
  {"length": 802},
  {"length": 802},
  {"length": 802},
  {"length": 802},
  {"length": 802},
  {"length": 600}
 ],
 "adc_base": 8292,
 "rearm_slack": 1800,
 "release_slack": 1800,
 "steps": [
  {"at": 36, "sync": true},
  {"at": 104, "write": "p*.BASELINE", "value": 5},
  {"at": 164, "jtag": "idcode_after_reset"},
  {"at": 464, "jtag": "bypass"},
  {"at": 700, "jtag": "idcode", "pause_after": 13},
  {"at": 1064, "reset": "rst_n", "length": 300},
  {"at": 1100, "write": "p0.c1.THRESHOLD", "value": 333, "stall": 20, "spacing": 300},
  {"at": 1114, "jtag": "bist_start", "refused": true},
  {"at": 1264, "jtag": "bist_status", "expect": 2, "mask": 3},
  {"at": 1390, "sync": true},
  {"at": 1464, "write": "p*.BASELINE", "value": 5},
  {"at": 1760, "read": "p0.c1.THRESHOLD"},
  {"at": 1764, "jtag": "bist_status", "expect": 0, "mask": 3},
  {"at": 2964, "tready": "random", "duty": 128},
  {"at": 3364, "jtag": "bist_start"},
  {"at": 3564, "jtag": "trst"},
  {"at": 3664, "jtag": "bist_poll", "timeout": 200000},
  {"at": 3764, "read": "STATUS", "mask": 1, "expect": 0},
  {"at": 3794, "read": "p0.c0.THRESHOLD", "stall": 20, "abort_ok": true, "expect": "any", "spacing": 50},
  {"at": 3844, "reset": "axil_rst_n", "length": 16},
  {"section": 1, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 1, "at": 0, "tready": 1},
  {"section": 1, "at": 20, "jtag": "bist_status", "expect": 1048573},
  {"section": 1, "at": 40, "read": "p*.STATUS", "mask": 62, "expect": 2},
  {"section": 1, "at": 300, "write": "p*.BASELINE", "value": 5},
  {"section": 1, "at": 500, "write": "TIME_PRESET_LO", "value": 4294963200},
  {"section": 1, "at": 550, "write": "TIME_PRESET_HI", "value": 1},
  {"section": 1, "at": 700, "sync": true},
  {"section": 1, "at": 800, "write": "ch*.COUNTER_CLEAR", "value": 1},
  {"section": 1, "at": 1600, "jtag": "instruction", "instruction": "SCAN_MODE"},
  {"section": 1, "at": 1700, "jtag": "instruction", "instruction": "IDCODE"},
  {"section": 1, "at": 5000, "time": true},
  {"section": 1, "at": 5200, "read": "TIME_PRESET_LO", "expect": 4294963200},
  {"section": 1, "at": 5250, "read": "TIME_PRESET_HI", "expect": 1},
  {"section": 1, "at": 8000, "counters": ["ch0", "ch4", "ch8", "ch11"], "which": ["events", "lost", "pileup"]},
  {"section": 1, "at": 9000, "jtag": "bist_start"},
  {"section": 1, "at": 9200, "jtag": "bist_status", "expect": 0},
  {"section": 1, "at": 9400, "jtag": "bist_poll", "timeout": 200000},
  {"section": 2, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 2, "at": 20, "jtag": "bist_status", "expect": 1048573},
  {"section": 2, "at": 40, "read": "p*.STATUS", "mask": 62, "expect": 2},
  {"section": 2, "at": 240, "write": "p0.c0.THRESHOLD", "value": 333},
  {"section": 2, "at": 290, "write": "SCRATCH", "value": 4660},
  {"section": 2, "at": 320, "read": "p0.c0.THRESHOLD", "expect": 333},
  {"section": 2, "at": 400, "jtag": "instruction", "instruction": "SCAN_MODE"},
  {"section": 2, "at": 900, "reset": "rst_n", "length": 16},
  {"section": 2, "at": 906, "read": "STATUS", "mask": 1, "expect": 0},
  {"section": 2, "at": 960, "reset": "axil_rst_n", "length": 16},
  {"section": 2, "at": 1100, "jtag": "instruction", "instruction": "IDCODE"},
  {"section": 2, "at": 1400, "read": "p0.c0.THRESHOLD", "expect": 200},
  {"section": 2, "at": 1450, "read": "SCRATCH", "expect": 0},
  {"section": 2, "at": 1600, "sync": true},
  {"section": 2, "at": 4595, "reset": "rst_n", "length": 200},
  {"section": 2, "at": 4703, "jtag": "bist_start"},
  {"section": 2, "at": 4903, "jtag": "bist_poll", "timeout": 30000},
  {"section": 3, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 3, "at": 192, "reset": "rst_n", "length": 200},
  {"section": 3, "at": 302, "jtag": "bist_start"},
  {"section": 3, "at": 502, "jtag": "bist_poll", "timeout": 30000},
  {"section": 4, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 4, "at": 190, "reset": "rst_n", "length": 200},
  {"section": 4, "at": 302, "jtag": "bist_start"},
  {"section": 4, "at": 502, "jtag": "bist_poll", "timeout": 30000},
  {"section": 5, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 5, "at": 187, "reset": "rst_n", "length": 200},
  {"section": 5, "at": 302, "jtag": "bist_start"},
  {"section": 5, "at": 502, "jtag": "bist_poll", "timeout": 30000},
  {"section": 6, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 6, "at": 182, "reset": "rst_n", "length": 200},
  {"section": 6, "at": 302, "jtag": "bist_start"},
  {"section": 6, "at": 502, "jtag": "bist_poll", "timeout": 30000},
  {"section": 7, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 7, "at": 200, "reset": "rst_n", "length": 200},
  {"section": 7, "at": 302, "jtag": "bist_start"},
  {"section": 7, "at": 502, "jtag": "bist_poll", "timeout": 30000},
  {"section": 8, "at": 0, "read": "STATUS", "mask": 7, "expect": 7},
  {"section": 8, "at": 20, "jtag": "bist_status", "expect": 1048573},
  {"section": 8, "at": 400, "end": true}
 ],
 "pulses": [
  {"at": 3064, "channels": "all", "shape": "fast", "amplitude": [2000, 2400, 2800, 3600, 4000, 4400, 5200, 5600, 6000, 6800, 7200, 7600]},
  {"section": 1, "at": 2600, "channels": [0, 1, 2, 3, 4, 5], "shape": "fast", "amplitude": 3000},
  {"section": 1, "at": 4700, "channels": [6, 7, 8, 9, 10, 11], "shape": "fast", "amplitude": [4800, 4400, 4000, 3200, 2800, 2400]},
  {"section": 1, "at": 5800, "channels": [0, 1, 2, 3, 4, 5], "shape": "fast", "amplitude": [8000, 7600, 7200, 6400, 6000, 5600]},
  {"section": 2, "at": 1800, "channels": [2, 5, 9], "shape": "fast", "amplitude": [3000, 5000, 7000]}
 ]
}
