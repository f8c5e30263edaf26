b02: crossings at a time load
=============================

A bench trial put crossings on channels 0 to 6 at the seven samples before an
ext_sync load and found two faults in the partition. The four crossings nearest
the load were counted in LOST although the interface gave them no special rule,
and the one five samples before the load came out stamped TIME_PRESET - 5,
neither its own time nor a time of the new base. The decision stage trails the
time stamp register by four samples, so for four cycles after a time jump it
decides samples of the old base while the register already counts in the new
one, and the trace buffer took the stamp one cycle after the decision.

The first fix (c6f187e) dropped the crossings of the five decisions after the
jump registered. It was one cycle late: the sample five before the load was
still decided before the jump registered and stamped after it. The second fix
(8df41cc) takes the stamp with the decision, from the time stamp register less
four, and drops the crossings of the four samples still behind it. The interface
now states the rule, and the bench run ``time_load`` checks it, with the model
updated from the interface text (tb/README.rst, "Time stamps at a time load").

==========  ===================================================================
RTL         ``time_load``
==========  ===================================================================
4b31e8e     fail: channel 2 stamped TIME_PRESET - 5, LOST of channels 3 to 6 is 1
c6f187e     fail: channel 2 stamped TIME_PRESET - 5
8df41cc     pass, and the other eleven runs pass on all three
==========  ===================================================================

The mutant scores on 8df41cc are 28 of 30 and 19 of 20 at the top and 29 of 30
and 18 of 20 at the partition (sign-off runs mut_top3 and mut_partition3).
