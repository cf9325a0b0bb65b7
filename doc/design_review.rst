=========================
Kinnow-QDRC design review
=========================

The plan was reviewed before any design work by three readers who had only
the requirements and the plan. One looked for failures in ordinary operation
(O), one at limits, errors and mode changes (E), and one at budgets (B). They
worked concrete cases through the plan and recomputed its budgets, and each
finding below comes with the case that fails. Where two readers found the same
fault it has one row. A second review of the revised plan gave cases R1 to R5.

Every fix is part of the specification. The last column names what covers
it: a testbench run by its ``+test`` name, a check that the testbench's device
model makes in every run, a ``make model`` target with the directed case kept
from its counterexample in ``tests/cases``, or a sign-off check.

The reviews also checked these and found them sound: the bank rule and the
order between ports, slot matching in the pools, the write data timing, the
PE# synchronizer, the ``aclk`` and ``ck_core`` strobes and reads, AXI ready in
core reset, scan shift through clock gates and synchronizers, the die's
aspect, the SRAM band slices, the pin counts of every edge, the M7 tracks of
each slice, the staging SRAM read path, the port budgets and the IR drop
split.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A port reads X at P and writes Y at P+3. X's read burst and Y's write
       burst meet on the port's data bus, so X returns garbage and Y stores
       garbage, while a device model that checks only banks and parity
       passes.
     - Serious
     - On one port no write is issued 2, 3 or 4 cycles after a read. The pick
       keeps its direction so that turns are rare.
     - The device model checks each port's bus in every run.
       ``+test=workload``
   * - O2
     - Read A is in entry 0. Write A compares against the queue in the cycle
       in which entry 0 is picked and waits on it in entry 1. A second read A
       then lands in entry 0 and waits on entry 1, and the port deadlocks.
     - Serious
     - A vector keeps an entry picked in the cycle of the compare and drops
       it one cycle later, before the entry can be reused. The entry that
       moved in the cycle before is compared as a queue entry.
     - ``+test=order``. ``model-pipeline-no-bypass``
       (``pipeline_bypass_ahead.txt``), ``model-pipeline-no-drop``
       (``pipeline_stale_dependency.txt``)
   * - O3, B3
     - A ready that follows ``clP_req_write`` in the same cycle leaves
       1000 - 515 - 515 - 30 = -60 ps.
     - Serious
     - Ready is a register and needs three credits of each type and three
       free slots in both pools, whatever the next request.
     - Client port timing at sign-off. ``+test=workload``,
       ``+test=backpressure``
   * - E1
     - A reissued access fails again. The window then holds original pairs 11
       to 18 ahead of reissued pairs 1 to 10, and a second replay writes pair
       14 before pair 5, so a write is lost with no error.
     - Serious
     - The window stays frozen until every pair is reissued, pairs are
       rewritten in place, and a PE# during a replay restarts it at the first
       pair after the next clear.
     - ``+test=parity``, which fails a reissued command.
       ``model-replay-rotating`` (``replay_reissue_order.txt``)
   * - E2
     - A reissued write shifts its original out of the window, which frees
       its staging slot. A new write takes the slot, the copy frees it again,
       and a third write overwrites the second's data.
     - Serious
     - Replay in place. Each pair sends its free notice once, when it leaves
       the window after the replay.
     - ``+test=parity``. ``model-replay-double-free``
       (``replay_staging_free.txt``)
   * - E3
     - After a short core reset, reads issued before it return once the
       capture FIFO's rclk side has left reset. They are paired with the first
       reads after the reset, and every later read of the port returns an
       earlier read's data with status ok.
     - Serious
     - The internal core reset is held 24 cycles after the synchronized
       release, and the rclk domains synchronize the stretched reset.
     - ``+test=core_reset``
   * - E4, B1
     - 250 + 270 = 520 ps of nominal insertion leaves 80 ps for a late group,
       60 ps after the 20 ps tolerance, against the 150 ps planned.
     - Serious
     - 230 ps to each partition pin and 200 ps inside, so a late group of up
       to 150 ps and its tolerance stay within 600 ps. Early offsets come from
       taps nearer the root.
     - Clock latency at sign-off
   * - E5
     - With an address line stuck, every clear succeeds and every replay fails
       again, so 4 failed clears are never reached. With PE# stuck low,
       queued reads are never answered.
     - Serious
     - Fatal also after 4 replays with no pair retired between them. A fatal
       channel answers every read with status failed, frees its write slots
       and returns credits until core reset.
     - ``+test=fatal``, with persistent parity errors on the odd channels and PE#
       stuck low on the even ones. ``model-replay-no-progress-limit``
       (``replay_persistent_parity.txt``), ``model-replay-fatal-hang``
       (``replay_pe_stuck.txt``), ``model-replay-short-clear-timeout``
       (``replay_clear_timeout.txt``)
   * - B2
     - The pick loop launches and captures on its own registers, so no offset
       helps it. At depth 16 in RVT it needs about 1,010 ps against about
       905 ps, and about 250 ps more at depth 24.
     - Serious
     - Ready is a register, which takes about 150 ps out of the loop, the pick
       cone may use LVT and SLVT cells where it needs them (about 790 ps at
       depth 16 in LVT), and the loop's registers take
       no offset. The depth is now 8, which shortens the loop.
     - Setup at sign-off. The placed partition's worst path, the pick payload
       into the issue register, has +49.9 ps with ideal clocks (run
       ``placement-depth8``).
   * - B4
     - A buffer's delay at FF is about half that at SS, so one planned value
       cannot hold an offset over about 80 ps within 20 ps at both corners.
     - Serious
     - The skew schedule plans each offset at SS and at FF, and each is checked
       at its own corner.
     - Skew at sign-off, at each corner
   * - E-m1, B6
     - The window sum left out the issue-to-port cycle and the pick that
       completes as the stop loads.
     - Minor
     - W = 1 + 2 + 8 + 2 + 3 + 1 + 1 = 18 is the minimum. The window is now
       24 for the read returns (R5).
     - ``+test=parity``, with PE# at its latest on channel 0.
       ``model-replay-short-window``, ``model-replay-slow-pe``
       (``replay_window_length.txt``)
   * - E-m2
     - A core reset during writes in flight stores an all-zero codeword,
       which is valid, so a later read returns 0 with status ok.
     - Minor
     - The write-data stages drive a poisoned codeword in reset, which reads
       back as uncorrectable.
     - ``+test=core_reset``, which fails unless some write reaches its device
       poisoned
   * - E-m3
     - If the XOR of a DBI group's 18 H-matrix columns were zero, a flipped
       DINV line would pass unseen.
     - Minor
     - The H-matrix order gives the group XORs 0x0C, 0xF0, 0x33 and 0xE8,
       none of them a column, so a flipped DINV line is uncorrectable.
     - ``+test=ecc``, which flips each DINV line
   * - B5
     - AINV needs a count over 22 bits, about 640 ps before fan-out, which
       misses between P+1 and P+2 in RVT.
     - Minor
     - AP and AINV are computed when an entry enters the pick queue and are
       stored with it.
     - Setup at sign-off. The device model checks AP and AINV of every
       command in every run.

Review of the revised plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A port reads address A, and a write to A follows while the read is
       still in the replay window. The write may even enter the pick queue in
       the cycle in which the read is picked and issue one cycle after it. A
       parity error then replays the window, the reissued read reaches the
       device after the write, and the read returns the newer value.
     - Serious
     - A write is not ready until every older read of its address on its port
       has left the window. A hold counter is loaded with ``WINDOW`` when such
       a read is picked, or when the write enters the queue while the read is
       in the window, in the issue register or being picked. It counts only
       when the window shifts.
     - ``+test=parity``, which fails a command on port b just after such a
       read on port a. ``+test=order``. ``model-pipeline-no-write-hold``,
       ``model-pipeline-no-same-cycle-hold`` (``pipeline_write_hold.txt``)
   * - R2
     - A port that keeps its direction while that type has ready entries can
       leave a single read waiting without bound behind a steady stream of
       writes, and a single write behind reads.
     - Serious
     - After ``STARVE_LIMIT`` = 128 cycles with the other type waiting, the
       port turns and keeps the new type until it has picked one.
     - ``+test=streams``, which sends one read into a write stream and one
       write into a read stream on every device
   * - R3
     - Every turn from reads to writes leaves 4 slots idle. A single pick
       queue turns so often that no allowed depth reaches 97%, and the model
       gives 93.40% at depth 24.
     - Serious
     - A read FIFO and a write FIFO of 32 ahead of the pick queue, a fence
       for same-address order between them, and a credit count for each
       type. The pick queue has 8 entries, where the floor is 94%.
     - Throughput model (96.69% at depth 8, 97.27% at 16). ``+test=workload``
       (96.55% in run ``bench-depth8``, 97.1% in run ``bench-depth16``).
       ``model-pipeline-no-fence`` (``pipeline_type_fence.txt``)
   * - R4
     - The command and its write data each take 2 cycles through the PHY,
       and the device takes the data 5 cycles after the command at its pins.
       Write data that leaves the partition 7 cycles after its command
       therefore misses its slot, and the device stores another word.
     - Serious
     - The command is on the PHY port at P+2 and its write data exactly 5
       cycles later, at P+7, 2 cycles inside the limit of P+9.
     - The device model takes write data 5 cycles after each command and
       reports any that comes later, in every run. ``+test=writes``
   * - R5
     - With a window of 20, a read whose data returns 14 cycles after its
       command is decoded only after its access has left the window. A
       replay could also reissue while reads issued before the stop are still
       returning, and their data would be taken for the reissued reads'.
     - Serious
     - A window of 24. A replay reissues only after every read issued before
       the stop has returned, with a time-out that makes the channel fatal.
     - Every run, at return latencies of 10 to 14 cycles spread over the
       channels, and ``+latency=14``. ``model-replay-no-return-wait``
       (``replay_return_wait.txt``), ``model-replay-short-window``

Review of the type FIFOs
========================

The type FIFOs, the fence, the write hold and the window of 24 changed the
plan's architecture, so the changed specification was reviewed again by a
reader who had no part in it and read only the requirements and the
specification. Its findings and their state:

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A fence that waits for the other FIFO's recorded position to be empty
       can alias once that position is reused, and two fenced heads then wait
       for each other.
     - Serious
     - The RTL clears the fence at the event of the recorded entry leaving,
       and it stays clear, so a reused position can't hold it. The
       specification now says so.
     - ``+test=streams +fence`` on channels 0, 1, 4 and 5: the recorded
       position is taken again by a newer access to the same address, which
       is itself fenced back, while the fenced head waits; order, read data,
       progress within 1,200 cycles and the case's own conditions are checked
       at the ports.
   * - Client ready is registered, so a request can be accepted in the cycle
       in which the stretched core reset first falls.
     - Minor
     - The client port enters reset one cycle later, so that request is in
       flight when the reset starts and is dropped like any other; no
       transfer is accepted while the logic behind the port is in reset.
       The PHY's ld falls within two cycles of the partition's reset pin.
     - ``+test=core_reset`` checks ready, ld and responses from 8 cycles after
       the reset falls.
   * - The fence acts with the pick queue not full, during a long run of one
       type, which the specification said it never did.
     - Minor
     - The specification is corrected.
     - ``+test=streams +fence`` on channels 2, 3, 6 and 7: a run access to
       the waiting access's address is fenced on it and reaches its FIFO's
       head while the pick queue has a free entry.
   * - The PHY contract does not say what a read returns when it reaches the
       device fewer than 6 cycles after a write to its address.
     - Minor
     - The project reads the device as returning the latest write in command
       order, which the testbench's device model does.
     - The PHY contract in the specification now states it.
   * - The staging read request leaves the late issue group and is captured
       by the SRAM, whose read clock may be early, so both offsets cut into
       that path.
     - Minor
     - The top clocks its SRAMs early on purpose (-60.8 ps at SS), for the
       hold of the paths into them. The staging read request's path into the
       SRAM meets setup in the routed top.
     - Flat timing across both levels meets setup at SS with 1.7 ps left at
       its worst endpoint, a client's write data into its staging SRAM (run
       ``top-grid``).
   * - The throughput model frees pool slots at window exit, earlier than the
       design, so its depth-8 figure may be optimistic about the pools.
     - Minor
     - The premise does not hold, because the model already counted a
       staging slot free 3 cycles and a reorder slot 5 cycles after window
       exit, as the design does. Its client ready
       was not the registered ready with its margin of three, which the model
       now gives. The lowest port falls to 96.69% at depth 8 (floor 94%) and
       97.27% at depth 16 (floor 97%).
     - Closed: ``python3 -m model.qdrc_throughput --table depth``, and
       ``tests/test_throughput.py``, which checks the slot return times.
   * - 430 ps of base insertion plus a 150 ps offset and its 20 ps tolerance
       reach exactly 600 ps and leave nothing for the tree's own spread.
     - Minor
     - The top's registers are at 472 ps on average at SS, so the partition's
       late group reaches 505.1 ps, the latest flop or SRAM of both levels.
     - ``make check-clock-targets`` on the routed top: 505.1 ps at SS, 62.8 ps
       of skew outside the groups (run ``top-grid``).
   * - The partition is 60% utilized placed and 63.7% routed, against the
       specification's 58%.
     - Minor
     - The floorplan adds the 4% that placement adds to the synthesized area.
     - 58.0% after placement, 61.4% after routing (run ``channel-resized``).
   * - The pipeline model makes two reads of one address keep their order,
       which the specification does not require, so that freedom is not
       model-checked.
     - Minor
     - In the model two reads of one address no longer depend on each other,
       and the pick may take the younger one first. The proof passes with
       2,245,568 states.
     - Closed: ``model-pipeline``, and the witness run
       ``model-pipeline-read-pass``, which reaches such a pass.

