eq-1: equivalence of the copy partition is inconclusive on the latest RTL
=========================================================================

``make flow-ci`` passed on every copy RTL up to the one that registers its reset (``local_rst_n``) and
its bank addresses. On that RTL (synthesis 85e9a80aa984) the check of the placed netlist ended after
11 minutes with::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the
    reset, which may be rst_n=0: without it the candidate may start in a state that the golden lacks

The synthesized netlist alone gave the same answer after 8 minutes, so the layout steps are not the
cause. With ``reset: {rst_n: 0}`` and ``reset_cycles: 4`` added to the job (now in the template) the
placed netlist was still inconclusive after 25 minutes, the tool suggesting
``unset_registers: chosen_after_reset``. Runs with that key and with ``mode: reset`` were started and
stopped unfinished at the end of the session.

Open: find the job that proves this RTL (the two keys above, or hints from the synthesis run of the
same netlist), and keep the check inside CI's time. Until then flow-ci fails at its last step.
