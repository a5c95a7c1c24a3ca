gatesim-1: partition checks before the top's reset
===================================================

The top's gate simulation in signoff-2 failed all 22 items. At the top the partitions run as their RTL
under the top's netlist, and their assertions fired at the first two clock edges of every random start::

    %Error: sqe_slice_retire.sv:110: Assertion failed in tb_tarazed_sqe.dut.u_u_slice0.u_retire.completion_expected

The bench holds ``rst_n`` low from time 0, but the partitions see it only through the top's two-flop reset
synchronizer, which starts at random too. For two edges the partitions' ``rst_n`` can be 1 while their
registers hold random values, and a check such as ``completion_expected`` judges that state. The
partitions' own gate simulations pass, because their benches drive the partition's ``rst_n`` directly.

Attempts
--------

A register in each checking module that records a seen reset, under ``ifndef SYNTHESIS``, was tried
first. The partitions' sign-off run rejected it: its design check counts a source that synthesis and
simulation read differently as a failure (``rtl/tool_switches``, 8 places), and its mutant and RTL checks
could not read the RTL. It was taken out again. The RTL is unchanged.

The fix is in the top's bench. It turns off the checks under ``dut`` at time 0 and on again at the fourth
clock edge, while ``rst_n`` is still low (it stays low for 150 cycles), so that every check starts after
the partitions' reset has arrived. Every check still judges the design from then on, through reset
release and every later reset of the tests.

Results
-------

``make random-start`` runs the top's bench (``test=idle``) from six random starts of every register of the
design, RTL throughout.

=====================  ==========================  ============
bench                  random starts that failed   result
=====================  ==========================  ============
before (at 4b0ac37)    2, 4, 5, 6                  4 of 6 fail
after                  none                        6 of 6 pass
=====================  ==========================  ============

The failures before the fix came from ``u_die.wait_on_write`` (starts 2 and 6), ``u_die.heads_valid``
(start 5) and ``u_queue.slot_available`` (start 4), at the first or second edge (1,111 and
2,222 ps). The top's gate simulation on the target outlines is in the sign-off record of the top.
