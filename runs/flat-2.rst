flat-2: the assembled top's setup at the slices' completion inputs
==================================================================

The flat timing of the assembled top (``make flat-timing``: every netlist and its parasitics in one
session) failed setup in functional mode at the slow corner, while the top's own sign-off, which times the
partitions by their timing views, passed. At f64fa7f (make signoff from a clean checkout)::

    func   SS   setup WNS  -0.0099 TNS   -0.0195 violators     2  ...  FAIL
      -0.0099 u_copy/u_drain.fifo_count[2]$_DFF_P_/D <- cpo_ready

and with the slice's C5 change 4 and the ECO stage's budgets read on the propagated tree (eco-3), timed on
the flow's parasitics::

    func   SS   setup WNS  -0.0030 TNS   -0.0076 violators     4  ...  FAIL
      -0.0030 u_slice3/u_completion_inlet.out_data[2]$_DFFE_PP_/D <- cpl3_data[2]

Cause
-----

Both paths start at a top input and end at a partition's first register, and both carry hold delay at
both levels: four HB2xp67 cells in the top on cpl3_data[2] (230 ps at SS) and two in the slice. Each
level repairs hold against its own reference, and the top then meets the slice's timing view with no setup
margin. Flat timing counts the port budget from the mean clock arrival over every register of the die,
not of the top alone, and the slice's capturing flops sit on a branch 40 to 50 ps behind the slice's mean,
so the view and the flat reading differ by a few picoseconds on these paths.

Fix
---

The top's ECO stage repairs setup to a margin of 10 ps before it repairs hold, so that its paths into the
partitions keep that much over their timing views. With it, on the flow's parasitics:

================================  ===========  ===========  ==========
flat session (flow parasitics)    before       after        limit
================================  ===========  ===========  ==========
func SS setup                     -3.0 ps      +9.0 ps      0
func FF hold                      not run      +10.4 ps     0
================================  ===========  ===========  ==========

The top's sign-off slack passed before and after (36 of 36 items, runs t-slack and t-slack2), and the
top's ECO stage added 44 cells. The figures of the sign-off runs' own parasitics come from the release
run.
