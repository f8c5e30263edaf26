e01: constraints in the early sign-off run
==========================================

The early run reads the constraints of all four modes on the placed partition
(DEF of the place stage) and on the top's synthesized netlist with the
partition as a black box. Both passed the checks on constraints, exceptions and
reasons at once. Two findings remained.

The top's crossing uncertainty between clk and axil_clk was 0.3308 ns
(3% of the clk period plus 0.1 ns of pin skew), and the run holds a crossing
into axil_clk to the axil_clk limit::

    fail uncertainty/func: axil_clk setup: 0.3308 ns (above 0 and at least 0.4615)

We now give both directions 3% of the axil_clk period plus the 0.1 ns pin skew
(0.5616 ns), which passes.

The rest is configuration. The partition's port budgets and the top's scan,
clock and reset ports have no ``[[timing.port]]`` entry, so the ``sdc`` check
fails on every such port (``no [[timing.port]] gives input_ns``). With a
scratch configuration that adds them (outside the repository) both levels
pass all early checks:

==============  =========================  =========================
Level           sdc (configuration as is)  sdc (with port entries)
==============  =========================  =========================
dpp_partition   22 of 38                   38 of 38
moraine_dpp     24 of 40                   40 of 40
==============  =========================  =========================

Not checked here: the top early run used the placed partition's block views
and the top's own netlist without placement, so taps and reference pins of the
mean clock arrival were not judged.
