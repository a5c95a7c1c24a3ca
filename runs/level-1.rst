Run record level-1: the throttle's level register, level table and level-2 grant
===============================================================================

Three faults of the throttle in the RTL of release 1.2 (commit cb28d5c) were mended in
``sqe_throttle``, ``sqe_router`` and the top's wiring. All runs below are on the RTL of that commit
and on the mended RTL, with the same top bench.

Causes and mends
----------------

The level register of ``sqe_throttle`` was cleared to 0 while the sensor had no accepted code and
followed every code while the sensor was faulted. The first code after an enable was therefore taken
from level 0, the applied level passed through 0 for one cycle as ``code_valid`` rose (which gave a
grant with no READ held at level 2, or a program off the level-1 spacing), and a faulted sensor that
software disabled showed the level it had followed until ``sens_en_sync`` fell. The register is now
held at 1 while ``CTRL.sens_en`` is 0, the synchronized enable is low, the fault is set or no code has
been accepted, and the same condition applies level 1.

From level 2 the code was compared with T1 - H before T2 - H, so a code between T2 - H and T1 - H
gave level 0 whenever T2 was below T1. The next level now follows the level table's rows in order.

At level 2 the grant ran only while a READ was held. A COPY waiting at C2 for admission, or a write
waiting at C2 for a full hold queue, kept every READ out of C2, and the programs that would have
ended the stop never issued. The router now registers ``c2_held``, high in the cycle after a host
command at C2 needs a full hold queue or a resolved, valid COPY waits for held writes, hazard entries
or list space, and the throttle runs the level-1 grant at level 2 while ``read_held`` or ``c2_held``
is high. The specification's section Reads held at level 2 gives the rule and its bounds.

Directed cases
--------------

Each case was run in the simulator on ``tb/top/tarazed_sqe.f`` with seed 1, and with a file list that takes
``sqe_throttle``, ``sqe_router`` and ``tarazed_sqe`` from commit cb28d5c. Lines from the runs on that
RTL::

    first code to level 2: slice 0 issued 1 programs off the 240-cycle spacing, the first at cycle 29844 (level 2 from cycle 29832 to 29843)
    first code at level 1: slice 0 issued 1 programs off the 240-cycle spacing, the first at cycle 36397 (code taken by cycle 36431)
    copy admission at level 2: 4 of 4 reads behind the stop not done 30000 cycles into level 2
    copy admission at level 2: C2 stopped for 31486 cycles, over the bound of 6137
    write at a full queue at level 2: 3 of 3 reads behind the stop not done 30000 cycles into level 2
    write at a full queue at level 2: C2 stopped for 31220 cycles, over the bound of 2177
    fault and disable: STATUS level 2, 6 cycles after sens_en was written 0 (sens_en_sync 1), expected 1
    first code 512 after enable, T1 520, H 16: throttle level 0, expected 1
    code 512 with T1 746, T2 0, H 16: level 0 2346 cycles after level 2 was seen, expected 2

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Case (task)
     - Run
     - RTL of cb28d5c
     - Mended RTL
   * - first code to level 2 (``throttle_first_code``)
     - throttle
     - a program at cycle 29844, 1 to 12 cycles into level 2
     - none after cycle 29650 (level 2 from 29832)
   * - first code kept at level 1 (``throttle_first_code``)
     - throttle
     - a program off the spacing at cycle 36397, the code seen by 36431
     - no gap below 239 cycles
   * - copy waiting for admission (``level2_copy_admission``)
     - throttle
     - C2 stop 31,486 cycles, no read done
     - 570 cycles, bound 6,137 (P = 2)
   * - write at a full queue of writes (``level2_write_full_queue``)
     - throttle
     - C2 stop 31,220 cycles, no read done
     - 279 cycles, bound 2,177
   * - faulted sensor disabled (``sensor_fault_disable``)
     - sensor
     - level 2 for about 80 cycles
     - level 1
   * - first code 512, T1 520, H 16 (``sensor_first_code_level``)
     - sensor
     - level 0
     - level 1
   * - code 512 with T1/T2/H 746/0/16, 572/512/16, 1023/511/1, 513/0/0 (``sensor_level_two_band``)
     - sensor
     - level 0 at every other code, all four
     - level 2 throughout

With t_op = 200 cycles and N = 16, ``make case5`` gives 666 and 225 cycles for the two stops, and the
sign-off bench in Verilator 634 and 223. In the copy case every slice issued 35 programs at level 2
over the 570-cycle stop (one a grant, within the 4 x (floor(T / N) + 1) of the specification), in the
write case 14, 7, 15 and 15. The runs ``workload`` (+seed=1), ``idle``, ``hazards``, ``throttle``,
``sensor``, ``copies`` and ``merge``, ``make case5`` and ``make limits`` (10, 10, 9 and 9 cycles) pass
on the mended RTL. ``signoff run signoff/tarazed_sqe.toml --only lock,design,bench -j 4`` passes all
12 bench runs; the run ``throttle`` takes 6.0 s and ``sensor`` 1.3 s in Verilator, against the limit
of 40 s.

Models
------

Both Murphi models take the mended rule and a third start state, with the level latched at 2 and
writes and copies sent while their hint is low; ``sqe_messages.m`` also checks that C2 empties at
level 2. ``make model MODEL_THREADS=4`` (245 s in all):

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - Model
     - States
     - Time
     - Result
   * - ``sqe_pipeline.m``
     - 1,571,816
     - 146 s
     - no violation
   * - ``sqe_messages.m``
     - 6,259,929
     - 90 s
     - no violation
   * - ``sqe_pipeline.m``, grant for held READs alone
     - 1,521,887
     - 167 s
     - ``reads drain at level two`` violated from the third start state in 11 steps: a copy sent
       while ``cmd_copy_ready`` is low waits at C2 for a copy in flight, a READ behind it in C0
   * - ``sqe_messages.m``, grant for held READs alone
     - 6,259,929
     - 98 s
     - ``C2 moves at level two`` violated from the third start state in 11 steps: a copy waits at C2
       behind a write held for room of a die whose program is stopped

The reference model holds the mended level register and the level-2 rule, with tests for the four
threshold settings, the first code after an enable, a faulted sensor, the grant while C2 is stopped,
a write at a full queue of writes and reads behind a copy waiting for admission (79 tests pass). The
model already took the table's rows in order, so the settings' test passes on it as it was; six of
the other new tests fail on it.

Synthesis of the top alone (``make tarazed_sqe-synth``, four threads) gives 24,186 cells and 6,877
registers, against 24,545 and 6,876 for the RTL of cb28d5c. By the synthesis estimate the clock is met
with 0.3 ps to spare (3.8 ps on cb28d5c), on the router's path from ``c2_die`` to a lane's occupancy.

Not checked
-----------

No layout, sign-off beyond lock, design and bench, coverage, mutants or equivalence ran on the mended
RTL. The bounds for a C2 stop rest on the argument in the specification; the bench measures one copy
of two pages and one queue of writes at N = 16, and the models leave timing out. The copy bound grows
with the pages of the copies in flight (up to 128), which no case reaches. The stops that ``c2_held``
leaves out (a full C3 skid, a recent header, a full copy skid, an invalid command waiting for its own
completion) were judged transient by reading the RTL alone.
