eq-3: the placed copy partition proves once the reference's x may take any value
==================================================================================

The placed copy partition is proved equal to its RTL (run eq-3.1), where runs eq-1 and eq-2 ended without
an answer. The inputs were copied from the partition's build while its later stages were rebuilt: the
synthesized netlist of the RTL of 4b0ac37 (synthesis hash d17744a74b70, the copy RTL is unchanged up to
3602072), its hints, and the placed layout at the target outline of 3602072. The reference was written
from the same RTL with the scan outputs removed, and the placed netlist (15,319 cells) was written from
the layout by the rule's own netlist script. Each run had its own folder (``build/eqtry-1`` to
``build/eqtry-3``), at most 4 threads and a wall budget of 900 or 1,800 s. All other settings are those of
the project's job: a reset of 4 clocks, scan enable held at 0, clock gates read as enables, registers free
and the synthesis hints (which the layout half of eq-3.2 does not need).

Attempts
--------

=======  =============================================  ====================  ============  ======
run      given                                          reference's x         result        wall
=======  =============================================  ====================  ============  ======
eq-3.1   RTL against placed netlist                     may take any value    EQUIVALENT    7 s
eq-3.2   RTL against synthesized netlist                held free             INCONCLUSIVE  638 s
eq-3.2   synthesized against placed netlist             (no x in a netlist)   EQUIVALENT    2 s
eq-3.3   RTL against placed netlist, both started from  held free             INCONCLUSIVE  648 s
         the reset, registers without a reset powering
         up alike in both designs
=======  =============================================  ====================  ============  ======

Run eq-3.2 splits the proof at synthesis to find out which half holds it up. The layout half proves in
2 s, and the synthesis half gives the answer of runs eq-1 and eq-2::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 637 s; no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold with unset_registers: chosen_after_reset

Run eq-3.3 describes the registered reset by its effect instead. Both designs start from the end of the
reset, and every register that no reset sets powers up with the same value as its namesake, which the
netlist keeps by name. It gave the same answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 647 s; no-proof no relation between the registers was found

Cause and fix
-------------

The reference holds x at two places, as its findings say (``x Index`` and ``x Const``). The drain's
word buffer of five entries is read at a three-bit pointer (warning SV-276 at ``sqe_copy_drain.sv:229``),
which gives x above entry 4, and the loader's ``entries_left`` select has an x arm that an outer
select never takes. Held free, an x has to be matched by the netlist whatever value it takes. The
diagnosis of the synthesis half of eq-3.2 points at the registers that take the buffer's output::

    diagnosis: points that differ, with registers paired by name or behaviour (260): _3638_[0]:data, _3638_[1]:data, _3638_[2]:data, _3638_[3]:data and 256 more
    diagnosis: suspect: u_drain.check_data[0]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R) net at its data

The buffer's pointer is reset to 0 and wraps at 4, so after the reset nothing is read past the end.
Run eq-3.1 lets each x of the reference take any value, as the help of synthesis's reference command asks
where its findings name x, and proves in 7 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 4 ticks of clk: rst_n=0; the golden powers up in whatever state serves; golden_x: dont_care (an x in the golden may be any value); coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 9; the control rule is a best-effort guard, no clock-crossing sign-off

The proof leaves unjudged only what the netlist gives at those two places. The job was seen to fail on
two altered copies of the placed netlist:

================================================  ==============  ======================================
change to the placed netlist                      result          difference found at
================================================  ==============  ======================================
``cpi_ready`` output buffer made an inverter      NOT-EQUIVALENT  ``cpi_ready``, trace of 9 frames
one XOR gate (``_14000_``) made an XNOR           NOT-EQUIVALENT  list RAM write data bit 27, 22 frames
================================================  ==============  ======================================

The 710 registers without a partner in every run without a proof match the 642 clock gates that synthesis
inserted and the 68 register bits that it removed as unread, and are not the cause.

The project's equivalence job now takes the x of the copy partition's reference this way, and the slice
keeps them held free. The job file that ``make sqe_copy-equiv`` writes was made by the rule's own command
and run on the inputs above with the CI budget of 900 s on 4 threads, and proved in 7.1 s. The open item
is closed.

Not checked
-----------

``make sqe_copy-equiv`` itself was not run, since the partition's layout was being rebuilt at the time.
Why the registered reset brought the buffer's x into play was not isolated. The same read stood in the
RTL that proved before it, and a small design with a registered reset and a five-entry buffer read the
same way proved under both readings of x. The slice's job was not run again.
