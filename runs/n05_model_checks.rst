n05: the top models' input checks against the views session's path search
==========================================================================

Run n03 left both new tops' timing models with a listed miss: the hold of
8 (1.2) and 12 (2.2) AXI4-Lite write inputs at the slow corner lay up to 49
and 70 ps above flat timing, against the models check's 25 ps. This run
found where the error arises and took it out of the views, at commit
ec7f224, in the working build on the layouts of n02 (unchanged).

Where the error arises
----------------------

In the session that writes release 2.2's functional slow model, with its
constraints, derates and scaled parasitics, the path search gives the hold
of s_axil_wdata[26] for rising data as 1.311 ns (the same as the flat
netlists of the models check), and the model written from that session gives
1.381 ns. Read point by point:

- The offset is 70.4, 70.5, 70.6 and 71.8 ps at input transitions of 0,
  0.097, 0.329 and 1.263 ns: the table has the right slope, shifted.
- With the derates set to 1 it is 74 ps, so it scales with the early data
  derate: a piece of the data path's delay is missing in the model.
- It sits on the path through the bridge register's a21oi: with that gate's
  A2 arc disabled, the model's figure falls to 1.297 ns. Disabling the
  gate's A1 arc, the a22oi arcs into the same register or the path to the
  scratch register leaves it unchanged.
- At 2.2 it is carried by 13 of the 73 AXI4-Lite inputs, and every other
  agrees within 1 ps. Each of the 13 has an input buffer that drives, besides
  the a22oi gates into the bridge and scratch registers, an a21oi at A2 (11
  write data bits and s_axil_wstrb[2]) or an a21o at A1 (s_axil_wdata[31]).
  The inputs whose buffer drives the a22oi gates alone agree, s_axil_wdata[27]
  to the picosecond, but so does s_axil_wstrb[1], whose buffer drives an
  a21oi at A2 as well, so the rule behind the offset is not known.
- The setup checks of the same inputs are pessimistic too, by up to 75 ps
  (2.2) and 93 ps (1.2), within the check's 1% of the 15.4 ns period.
- In shift mode, where scan_en selects the scan input, the offsets fall
  below 12 ps.

The writer's source is not open, so the cause inside it is not known. Its
result differs from its own session's path search, which is the reference
that the models check and sign-off use.

The step
--------

flow/top/model_checks.tcl runs at the end of each views session. It times
every setup_rising and hold_rising arc of the written model, for rising and
falling data, with the path search under the models check's conditions
(zero port delays, no clock uncertainty, the setup bounds from inputs taken
out), and where the table's value at zero transitions differs by more than
1 ps it shifts the whole table by the difference. Each shifted table is
then timed again at the template's sixth input transition (0.3294 ns) and
sixth clock transition, and a point more than 2 ps off stops the session.
The bad case in ``make top-views-case`` raises the hold table of
s_axil_wvalid by 20 ps and tilts it by 10 ps a column: the step shifts it
back at zero transitions and stops at 0.3294 ns (table 1.1709, path search
1.1209 ns at 1.2; 1.0251 and 0.9750 at 2.2), as it should.

Shifts per session (count of shifted checks of all input checks, largest
shift of a hold and of a setup check, all of them lowering the model):

=========  =========  ================  ================
release    session    shifted           largest hold / setup (ns)
=========  =========  ================  ================
1.2        func slow  91 of 1,053       -0.0772 / -0.0932
1.2        func typ   93 of 1,053       -0.0454 / -0.0533
1.2        func fast  93 of 1,053       -0.0285 / -0.0332
1.2        shift slow 104 of 1,055      -0.0046 / -0.0069
2.2        func slow  104 of 1,277      -0.0741 / -0.0750
2.2        func typ   116 of 1,277      -0.0434 / -0.0438
2.2        func fast  116 of 1,277      -0.0296 / -0.0274
2.2        shift slow 101 of 1,279      -0.0040 / -0.0118
=========  =========  ================  ================

Capture and BIST give the functional figures. Every shift lowers the
requirement, so each corrected model asks less of the chip than before, and
no more than the layout needs.

Models against flat timing after the step (``make release12-models-flat``,
``make release22-models-flat``), worst error in any mode::

    moraine_dpp    slow  late +0.0045  early -0.0024   fast  late +0.0008  early +0.0008   outside 0
    moraine_dpp16  slow  late +0.0044  early -0.0010   fast  late +0.0009  early +0.0008   outside 0
    dpp_partition      slow  late +0.0006  early -0.0008   outside 0 (unchanged)
    dpp16_partition    slow  late +0.0006  early -0.0026   outside 0 (unchanged)

The partitions' models needed no step: they agree with their routed
netlists within 2.6 ps, and the partitions' views are left as they were,
since the tops' layouts read them. The views check passed on both tops, the
models check's bad case still fails on its optimistic arc, and the pending
row release_model_axil_hold is removed with the models check's option for
listed misses, which nothing else used.

What was not done: the model writer was not changed or replaced, and the
step corrects only setup and hold checks of inputs; the outputs'
clock-to-output arcs agree with flat timing within 4.5 ps without it.
