eco-3: port budgets in the ECO stage
====================================

The slice's layout with C5 change 4 (run record bound-1) ended the flow at +0.2 ps setup and +10.4 ps
hold, and its sign-off timing then failed hold on input ports in both modes at every corner::

    fail hold/func/TT: -0.008401 ns (at least 0), cpl_data[11] to u_completion_inlet.spare_data[10]$_DFFE_PP_/D; 17 of 16040 endpoints miss, by 0.08506 ns in all
    fail hold/func/FF: -0.006517 ns (at least 0), req_data[87] to u_command_skid.out_data[79]$_DFFE_PP_/D; 16 of 16040 endpoints miss, by 0.04416 ns in all

Cause
-----

The constraints take every port budget from the register at the mean clock arrival, which they find when
they are read. The ECO stage read them together with the routed layout, before it propagated the clocks
and extracted the wires, so the choice was made on ideal clocks and fell on an arbitrary register. The
same path timed both ways at the slow corner::

    ECO stage:  reference g_die[12].u_die.field[6][0]   307.2 ps   slack +20.2 ps
    sign-off:   reference g_die[11].u_die.op[2][1]      279.0 ps   slack  -6.5 ps

Read again once the tree is propagated and extracted, the stage chose g_die[13].u_die.op[2][0] at 280.8 ps
and saw -6.2 ps, close to the sign-off. The clock tree stage already reads the constraints again after
the tree; the route stage does not, and its repairs still count from the arbitrary register.

Fix
---

The ECO stage now reads the constraints again after propagation and extraction, and reads the parasitics
once more, because the constraints' loads come after them. With the slow and fast corners, the slice's
hold repair then met hold at every corner but put its delay where the capturing flops also have little
setup slack, and the sign-off failed setup by 2.2 ps (cpl_data[9] to u_completion_inlet.spare_data[8]).
Typical was the corner with the least hold slack on those inputs, 2 ps under slow and fast. The slice's
ECO stage therefore times slow, typical and fast together (``eco_corners`` in its settings), and repairs
hold at a margin of 0.

===============================  ==========  =========  ===========================================
slice layout with change 4       setup ps    hold ps    sign-off slack items
===============================  ==========  =========  ===========================================
ECO on ideal-clock budgets       passes      -8.4       30 of 36 (hold in both modes, every corner)
budgets fixed, slow and fast     -2.2        passes     35 of 36 (setup func SS)
budgets fixed, three corners     +4.1        +9.3       36 of 36
===============================  ==========  =========  ===========================================

The copy partition's ECO with the fixed budgets (slow and fast) passed its sign-off slack, 36 of 36. The
runs were ``signoff run --only slack,clocks,electrical`` on each layout. The top's ECO stage changes as
well; its figures come from the release run.
