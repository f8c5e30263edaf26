{
 "verdict": "FAIL",
 "checks": {
  "design": {
   "status": "pass",
   "items": []
  },
  "bench": {
   "status": "fail",
   "items": [
    {
     "name": "run/test=workload",
     "status": "pass",
     "text": "BENCH PASS"
    },
    {
     "name": "run/test=backpressure",
     "status": "fail",
     "text": "BENCH FAIL"
    },
    {
     "name": "run/test=resets",
     "status": "pass",
     "text": "BENCH PASS"
    },
    {
     "name": "run/test=reset_sweep",
     "status": "pass",
     "text": "BENCH PASS"
    },
    {
     "name": "run/test=bist",
     "status": "pass",
     "text": "BENCH PASS"
    },
    {
     "name": "run/test=restart",
     "status": "pass",
     "text": "BENCH PASS"
    },
    {
     "name": "run/test=fast",
     "status": "fail",
     "text": "BENCH FAIL"
    },
    {
     "name": "run/test=decimation",
     "status": "fail",
     "text": "BENCH FAIL"
    },
    {
     "name": "run/test=registers",
     "status": "fail",
     "text": "BENCH FAIL"
    },
    {
     "name": "run/test=counters",
     "status": "pass",
     "text": "BENCH PASS"
    },
    {
     "name": "run/test=tail_train",
     "status": "pass",
     "text": "BENCH PASS"
    },
    {
     "name": "run/test=time_load",
     "status": "pass",
     "text": "BENCH PASS"
    }
   ]
  }
 }
}
