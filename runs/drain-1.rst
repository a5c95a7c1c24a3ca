drain-1: a copy's pages drain and program in list order
=======================================================

On the RTL of release 1.2 (cb28d5c) the copy partition's drain started whichever staged page had come
back first on ``cpi_*``, and issued its destination PROGRAM after the page's own checks. When the READ
of an earlier list entry waited longer at its die, a clean later page was drained with
``cpo_page_good`` = 1 and programmed before the earlier page failed. A two-entry copy whose entry 0 is
uncorrectable then programmed entry 1 and completed with COPY_DECODE, against the Tarazed-SQE
specification, section Copy partition (the first failing page in list order and every later page are
dropped).

Cause and fix
-------------

``start_ok`` in ``sqe_copy_drain`` asked for the page's own checks and for no failure of its copy
known so far, and nothing waited for the earlier pages of the list. The drain now keeps the two open
source reads (copy slot and list index, from the READ's issue to the page's drain start or drop). A
staged page whose copy still has an open read with a lower list index is not in turn: it neither starts
nor is dropped, and an idle drain turns to the other buffer when only that one holds a page in turn.
Pages of different copies are not ordered, and a page whose tag names no running copy is dropped as
before. The drain starts the next page while the last words of the page before it are still being
checked, so one copy keeps one word a cycle with no bubble between pages. A page that is already
draining when the page before it fails the drain check ends with ``cpo_page_good`` = 0, and the
definition of ``cpo_page_good`` in both specifications now says so (every sector matched and every
earlier page of the list passed).

The wait cannot deadlock. The walker opens a READ only while fewer than two pages hold a buffer, so a
page that waits and the earlier page it waits for hold both buffers between them. For the fill's next
buffer to be the one the waiting page holds, a third page would have to have filled the other buffer in
between, which needs a third open read, so the earlier page always fills a buffer that is free or being
drained, and the drain then takes it.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - case
     - RTL of release 1.2 (cb28d5c)
     - this change
   * - top bench, run ``copies``: entry 0 on die 14 behind a 6,000-cycle host READ, entry 1 on die 46
       returns first, entry 0 uncorrectable (``copies_overtaken(1)``)
     - fails: entry 1 drained at cycle 34,608 and programmed at 35,642
     - passes: nothing of entry 1 drained or programmed, COPY_DECODE
   * - same with both entries clean, dies 15 and 47 (``copies_overtaken(0)``)
     - fails: entry 1 left good at 42,682, entry 0 at 48,664
     - passes: entry 0 left good at 48,667, entry 1 at 49,691, programs 0 then 1
   * - copy bench, run ``order``: page 1 overtakes an uncorrectable page 0 (copy 10)
     - fails: page 1 drained before page 0 ended good
     - passes: both pages dropped
   * - copy bench, run ``order``: page 3 overtakes page 2, which fails its CRC (copy 11)
     - fails: page 3 drained and programmed
     - passes: pages 0 and 1 programmed, COPY_CRC
   * - copy bench, run ``order``: clean pages 33 and 34 and 1 and 2 swapped (copies 5 and 12)
     - fails: page 34 drained and programmed before page 33
     - passes, in list order

Lines of the failing logs on the RTL of release 1.2 (the simulator, seed 1)::

    ERROR: tb/top/tb_sqe_pkg.sv:85: cycle 34608: copy 6 drained entry 1, which follows its failing entry 0
    ERROR: tb/top/tb_sqe_pkg.sv:85: cycle 35642: copy 6 programmed entry 1, which follows its failing entry 0
    ERROR: tb/top/tb_sqe_pkg.sv:85: cycle 41659: copy 7 drained entry 1 before entry 0 left with page_good
    ERROR: tb/copy/tb_sqe_copy.sv:265: cycle 249301: copy 10 page 1 drained before page 0 of its list ended good on cpo
    ERROR: tb/copy/tb_sqe_copy.sv:265: cycle 264924: copy 11 ended page 3 good on cpo or programmed it, though page 2 failed before it

Both scoreboards now fail a page drained before every earlier page of its list ended good, a page
drained or programmed after its copy's failing page, and a PROGRAM ahead of that of an earlier list
index. The copy bench no longer expects pages on ``cpo_*`` in their ``cpi_*`` order. The reference
model already drained each copy in list order; two tests now hold that rule (a page back ahead of an
uncorrectable page is dropped, and two clean pages back out of order program 0 then 1) and pass on the
model as it stood.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - check
     - this change
   * - ``signoff run signoff/sqe_copy.toml --only lock,design,bench,coverage``
     - pass; 12 runs, longest 0.89 s in Verilator (``order``); lines 99.4%, branches 99.6% (only
       ``sqe_copy_context`` lines 194 to 196, a drain CRC failure, uncovered)
   * - ``signoff run signoff/tarazed_sqe.toml --only lock,design,bench``
     - pass; 12 runs, longest 5.4 s in Verilator (``throttle``), ``copies`` 3.2 s
   * - top bench in the simulator: ``workload`` seeds 1 and 2, ``hazards``, ``copies``, ``merge``;
       ``make case5``
     - pass; ``copy_in_words_per_kcycle`` and ``copy_out_words_per_kcycle`` 1,000 and 1,000; case 5 at
       224 cycles
   * - copy bench in the simulator, its 12 runs
     - pass; ``copy_in_words_per_kcycle`` and ``copy_out_words_per_kcycle`` 1,000 and 1,000
   * - ``/usr/bin/python3 -m pytest -q model/tests``
     - 72 passed
   * - ``make sqe_copy-xcheck``, ``make tarazed_sqe-xcheck`` (four-state, known controls after reset)
     - pass; 8 and 19 control outputs known in every cycle after reset
   * - ``make sqe_copy-place THREADS=4`` (synthesis, floorplan, placement)
     - ``wns_ns 0.014 tns_ns 0.000 hold_ns 0.030 cells 15481 cell_area_um2 2675.2 utilization_pct 50.9``;
       12,023 cells after synthesis

The worst path at placement (+13.8 ps) runs from ``u_drain.read_bank`` through the bank mux to
``u_drain.mux_data``, logic that the change does not touch, and the next one has +57.7 ps. The base RTL
was not placed in this tree for a side-by-side figure.

Not checked
-----------

Mutants, gate-level simulation, equivalence, clock tree, routing and sign-off of the copy partition and
the top were not run on this RTL. No bench makes a page fail the drain's CRC check, so a page that ends
with ``cpo_page_good`` = 0 behind such a page is not simulated, and the reference model drops that page
where the RTL may send it whole and not good. The protocol models hold one list entry per copy and were
not run. The deadlock argument rests on the channel returning only pages that a READ asked for: a page
whose tag names no running copy, arriving between a waiting page and the earlier page of its list, can
leave the fill waiting for the buffer that the waiting page holds. After pages come back out of list
order the next page can wait up to a page's drain for the buffer of the page that waited, with
``cpi_ready`` low meanwhile, so such a copy moves less than a word a cycle.
