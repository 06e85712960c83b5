Design review
=============

The plan was reviewed before design work, and reviewed again later, by
readers who had only the requirements and the plan and worked concrete cases
through it. Findings 16 to 20 come from a review of the update path after its
merge-queue rules had changed, by a reader who had the specification, the
interface and the update path's RTL. Findings 21 to 27 come from a review of
the B0 plan (the specification's sections on the floorplan, the clock tree and
revision B0) by a reader who had only those and the requirements. Findings
28 to 34 come from a review of the B1 plan (the specification's Revision B1
section) with the interface and B1's RTL patch, by a reader who had no part in
them. Findings 35 to 43 come from a review of the 1,080 MHz plan (the
specification's Speed grade 1,080 MHz section) with the re-timing of the
released layouts that it rests on and the grade's constraints, by a reader who
had no part in them. Findings 44 to 48 come from a review of the C0 and C1
job as first drafted, with the released project and the sign-off command's
rules, and findings 49 to 56 from a review of the C0 and C1 plan (the
specification's Revisions C0 and C1 section) with the interface's C1 text
and the first C0 partition layout, each by a reader who had no part in them.
Findings 57 to 66 come from a review of that section once the spare mix had
been revised and C1 tried on it, with the requirements, the revised scripts
and the layouts' logs, by a reader who had no part in them. Findings 67 to 73
come from the review of C1's fourth attempt that set the work on its fifth,
with the fourth attempt's sign-off reports, the window check and the ECO's
logs. Findings 74 to 85 come from a review of the D0 plan (the
specification's Power measurement and Revision D0 sections) with the power
study, the trial partition's draft RTL and the trial's results, and findings
86 to 90 from a review of the D0 job as first drafted, with the released
project and the macros' Liberty files, and findings 91 to 94 from a review of
the D0 build as first drafted, with the plan, the study, the trial, the
floorplan record, the draft limits and the sign-off's help, and findings 95 to
99 from a review of release 1.5 as first drafted, with the plan, the locked
limits and the project as it stood (make files, own checks, the release
checksum script and the records), each by a reader who had no part in them. Every finding below held for the plan and changed it, except finding 75,
which the trial's coverage run did not bear out; finding 68 is still open,
and findings 51, 57, 58 and 59 were closed by C1's fifth attempt.
The last
column names the testbench run, model or layout run that covers the finding;
testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - From cold tables every update trains table 0. An operation that reads
       both ways and writes one needs three bank cycles where a lookup every
       cycle leaves two, so the queue drains at most 0.5 to 0.67 operations
       per cycle. In a one-block loop the set's pair is never idle.
       ``upd_ready`` falls, the ID window closes and predictions drop below
       one per cycle.
     - high
     - The checkpoint records the way, so an operation touches one bank.
       Operations on one entry merge in a merge register. Reads come from a
       lookup of the same set where one occurs, a dirty entry is written in
       place of a lookup's read, unchanged writes are skipped, and a nearly
       full queue displaces a lookup.
     - ``workload``, ``loops``, ``tagged``; the depth test at ``UQ_DEPTH``
       24 and 40; the merge-queue model; the drain table of the
       specification
   * - 2
     - Applying every queued operation for an entry at once chains up to 32
       saturating steps per slot, 4 to 5 ns at the slow corner.
     - medium
     - One operation per cycle into the entry's merge register.
     - Timing of ``bpu_table`` at the slow corner (run E in
       ``runs/bpu_table_route.rst``); ``loops``
   * - 3
     - An entry had one tag and no per-slot valid bit, so after a slot 1
       allocation table 1 also provided slot 6 from a counter that slot 6
       never trained.
     - medium
     - A valid bit per slot; a slot hits only when the tag matches and its
       valid bit is set.
     - ``review`` (hard branch at slot 1, always-taken branch at slot 6),
       ``tagged``
   * - 4
     - A redirect at a slot missing from the mask shifted the wrong bits:
       with mask 0000_0100 and a taken branch at slot 5 it shifted a one
       for slot 2, and with mask 0 nothing.
     - medium
     - Zeros for the masked branches before the slot, then the corrected
       direction of the slot itself, masked or not.
     - ``redirect`` against the reference model
   * - 5
     - A redirect did not check the valid or wrap bit. After power-up the
       checkpoint macros hold X, so a redirect in the first cycle after
       reset restored an unknown history, and after a core reset alone a
       redirect restored stale history.
     - high
     - Redirects check valid and wrap and are dropped and counted when
       either fails. The clear after a core reset writes all 64 checkpoint
       words.
     - ``redirect`` (first cycle after reset), ``reset_core``; four-state
       run after reset
   * - 6
     - A delayed update could read its ID's word in the cycle that the next
       block with that ID writes it. The data is undefined, and the wrap
       bit and folds lie in different macros.
     - medium
     - An update whose read meets a write of its ID is dropped. A registered
       redirect lowers ``upd_ready`` for a cycle, with the update input
       register as skid buffer.
     - ``reuse`` (update meeting the write), ``redirect`` (back-to-back
       redirects with updates streaming)
   * - 7
     - The kit's ``fakeram_256x64`` model ORs writes into the array, and its
       ``fakeregfile_64x64`` model is single-port while its views are
       two-port.
     - medium
     - The project's own models with the Liberty pins and plain writes.
     - Every run; netlist runs of the bench
   * - 8
     - With the clock entering at the east edge, the far-west partition's
       insertion delay reached 320 to 600 ps, and 5% derate on its uncommon
       part was charged against the B0 output budget.
     - medium
     - A trunk from the east pin to the hub's centre as common path and a
       balanced tree from there; insertion under about 350 ps; port
       registers within 52 ps of the mean.
     - Clock figures of the routed top and A0 timed against the B0
       budgets (``runs/bpu_route.rst``); ``tests/check_clocks.tcl``
   * - 9
     - A population count of the mask inside the history loop made the loop
       about 1,090 ps with uncertainty and derate.
     - low
     - Prefix counts computed in S1 and registered; the loop selects one.
     - Timing of ``bpu`` at the slow corner, scan flops in
       (``runs/bpu_placement.rst``, ``runs/bpu_route.rst``)
   * - 10
     - A checkpoint macro is read and written every cycle, which is 6 mW,
       not 3 mW.
     - low
     - 6 mW per checkpoint macro in the power and drop figures.
     - Static drop of ``bpu`` with the workload's activity, in the
       sign-off run of the top
   * - 11
     - ``ICGx1`` drives the 28 fF SRAM clock pin with about 400 ps of
       transition at the slow corner, over the 320 ps limit.
     - medium
     - ``ICGx4`` in each bank wrapper, about 105 ps.
     - Clock-pin slew at every macro in the sign-off clocks check of
       both levels
   * - 12
     - One wrap bit tells apart one reuse of an ID only. An update held
       while its ID is given out twice more trains at another block's
       checkpoint.
     - low
     - Every update must arrive within 64 predictions of its ID's next
       use.
     - ``reuse`` (updates at the bound, checker in the testbench)
   * - 13
     - With a plain address index a loop of 128 consecutive blocks keeps
       one bank pair busy with lookups and operations while the other idles,
       so table 0's queue fills and displaces about half of its lookups.
     - high
     - The bank pair is the XOR of all nine set bits, and table 0's way the
       XOR of its top and bottom entry bits, so consecutive blocks alternate
       pairs.
     - ``loops`` (2 to 512 blocks, 128 with the displaced count)
   * - 14
     - A displaced or erroneous table 0 lookup with no tagged hit left a
       slot with no provider, so direction and provider were undefined.
     - medium
     - With no hit, the slot is not taken and its provider is 0, so the
       update trains table 0.
     - ``parity``, ``loops`` against the reference model
   * - 15
     - A software clear wrote all checkpoint words while their valid bits
       stayed set, so redirects to blocks in flight were dropped or
       restored zero history, and merge registers could write old entries
       back after the clear.
     - medium
     - Only the clear after a core reset writes checkpoints. A software
       clear keeps checkpoints, valid bits and history, and empties the
       queues and merge registers before clearing the tables.
     - ``review`` (software clear with blocks in flight, then a redirect)
   * - 16
     - Near full, two operations for one entry in consecutive cycles cost
       a cycle: the first takes a merge register and the second waits for
       its fill under rule 2. In the 512-block loop's warm-up, neighbouring
       blocks name one table 1 entry, three operations arrive for two that
       leave, ``upd_ready`` falls one cycle in three, and the drain table
       showed 0.987 blocks per cycle.
     - high
     - Rule 2 applies the head to the fill's result in the same cycle,
       after the fill's own operation, and pops it (``bpu_table_fill``), so
       that near full the head waits only when no register is free.
     - ``same_entry`` (``upd_ready`` was low in 49 cycles before the fix,
       in none after); the bench's check that near full the head waits
       only with no free register; the drain table (every case 1.000)
   * - 17
     - A displaced lookup hits nowhere and reports the default way. When the
       block then allocates into that table, it writes a tag that the
       set's other way already holds (table 3, set 0x0A4, way 1 holding tag
       0x5C2), and way 1 is hidden behind way 0 with its useful bits.
     - medium
     - Five displaced bits per ID are written with the checkpoint, and an
       allocation into a table whose lookup was displaced is dropped.
     - ``displaced_alloc``; the bench's check that no write leaves one tag
       in both ways of a set (it failed in ``loops`` and ``tagged`` before
       the fix)
   * - 18
     - With credits equal to the queue's entries, at least four credits are
       always in flight or returning while the queue is near full, so the
       top four entries can never be written (largest queue 36 of 40).
     - medium
     - Four credits more than entries, so that every entry is reachable;
       the queue never holds more than ``UQ_DEPTH`` and takes an operation
       while full only in a cycle in which the head leaves.
     - Formal proof of the bound (``make formal``); ``full_queue`` reaches
       40 entries
   * - 19
     - The default way ``set[0] ^ tag[0]`` cancels address bit 0, so a cold
       loop from 0x1000 with unchanged history allocates every block of
       every tagged table into one way, two of the four banks.
     - low
     - The default way is ``set[0] ^ tag[1]``, which follows address bits
       0 and 1.
     - ``way_spread`` (way 0 received at most one of 128 allocations per
       table before, 31 to 33 per way and pair after); the drain table's
       loop of 48 blocks in one pair
   * - 20
     - Redirects registered at ``t`` and ``t + 1`` with an update at ``t``
       delay its checkpoint read twice, so ``UPD_COUNT`` counts it at
       ``t + 4`` where the interface allowed only ``t + 3``.
     - low
     - The interface states one more edge for each redirect registered
       while the update waits. The design was right and is unchanged.
     - ``count_delay`` (counter edge and training)
   * - 21
     - The B0 timing table had request input setup going from +53.3 to
       +56.4 ps and prediction output setup from +80.0 to +83.5 ps on paths
       that the ECO leaves alone. One move of the reference register would
       shift inputs and outputs in opposite directions, so both cannot
       improve from it.
     - medium
     - The ECO times A0 and B0 in one session from A0's reference register
       (``u_predict.s5_folds_q[37]``), in both modes at both corners.
       Request and prediction slack then moves by 0.2 ps at most. The
       differences that remain are stated: the new wires first ran on M6
       beside the partitions' clock trunk (1.7 fF more on the trunk, 1.9 ps
       later at ``u_table1``) and are now kept on M2 to M5. No clock net
       is routed again, register clock arrivals move by under 1 ps
       (sign-off's mean by 0.7 ps at SS), and 890 other nets change their
       extracted capacitance, those by over 1 fF all in the south strip
       (``rdr_id[4]`` loses 5.0 fF and 8 ps of hold slack). With sign-off's parasitics, each
       session picking its own reference, request and prediction slack
       moves by 0.1 ps at most.
     - ECO log of ``top_B0`` (timing lines and clock arrivals against A0);
       ``make timing-b0`` with each layout's sign-off parasitics
   * - 22
     - Up to 90 new wires run from the south pins (x 256 to 295 um) west to
       the tail repeaters beside the kept tail wiring, in strips sized for
       278 wires on half of the tracks. The router may also move
       neighbours, the clock branches of partitions 0 to 2 among them.
     - medium
     - Counted on the layouts. At the busiest cut (x = 268 um) the south
       strip carries 363 wires in B0 against 300 in A0, with 181 of its 320
       M4 tracks and 79 of its 240 M6 tracks in use. Global routing ends
       with 2 gcell edges over its adjusted capacity by 2 tracks, both with
       free tracks, and detailed routing with no violation. The ECO
       compares every net's wire with A0's and stops if a clock net has
       moved. 91 update nets and 2 others (jogs moved by under 0.3 um
       beside the new pins) were routed again, and no clock net.
     - ECO log of ``top_B0``; ``nets_rerouted`` of the sign-off frozen
       check; ``make eco-clocks``
   * - 23
     - ``upd_ready``, an output, was not analysed, and its hold could fall
       when its repeaters go.
     - medium
     - Its budget is the output delay of 440 ps from the reference
       register, with a minimum of 0 (4,000 ps in shift mode). Its chain
       of six buffers branches to other logic after the third, so the
       three that also drive that branch stay and only the three that
       serve the pin alone are removed. A longer tail would be kept if
       predicted hold fell under 15 ps. With sign-off's parasitics B0 reads
       +143.1 ps of setup at the slow corner and +150.7 ps of hold at the
       fast corner (A0: +90.0 and +164.2 ps), and shift mode gives the same
       hold.
     - ECO log of ``top_B0``; sign-off slack of B0; ``make timing-b0``
   * - 24
     - The plan did not say that the old wiring of the 91 port nets and of
       the removed repeaters' nets is deleted, nor that antenna rules hold
       on the new wires.
     - medium
     - The ECO destroys the port nets' wires. Of the 266 nets of removed
       repeaters, 175 are deleted with the repeaters and 91 merge into the
       port nets, and the ECO stops if one of them keeps a wire. The
       router's wiring check finds no open, dead end or ring. The ASAP7
       LEF has no antenna rule on any layer, so the antenna check has
       nothing to judge, and the ECO adds no cell, so there is no diode.
     - ECO log of ``top_B0``; sign-off routing and LVS of B0
   * - 25
     - The hold repair, which worked below 5 ps, could pad request or
       redirect paths if their hold slack moved under it, and the tails
       were chosen from the functional mode alone.
     - low-medium
     - During the repairs every net and cell other than the update port
       nets, the kept repeaters and their output nets is marked to be left
       alone. A repair runs only if an update path misses (setup below 0,
       hold below the flow's 10 ps margin). The tails are chosen from the
       worst hold path over both modes and both corners.
     - ECO log of ``top_B0`` (no repair was needed)
   * - 26
     - The change budget was given for the reference layout, not the
       rebuilt A0.
     - low
     - Recomputed on the rebuilt A0: 14,331 placed standard cells, so at
       most 429 added, removed or moved (3% is 429.9). B0 removes 175
       (1.22%). Above the limit the ECO stops with an error and
       ``make eco-b0`` fails. Sign-off bounds the same share
       (``eco_changed_pct``).
     - ECO log of ``top_B0``; sign-off goals of B0
   * - 27
     - 91 pins at 0.432 um span 38.88 um between the first and last
       centres, not the 39.3 um that the plan gave.
     - low
     - The ECO reports the pins as placed, after each is snapped to an M5
       track: centres from 256.284 to 295.164 um, 38.880 um apart, every
       gap 0.432 um. It stops if a pin leaves the middle third (200.7 to
       401.4 um).
     - ECO log of ``top_B0``; ``check-targets-b0``
   * - 28
     - No bench run or model set ``TBL_DIS``: every ``CTRL`` write of the
       bench leaves bits 8:4 at 0, so a mutant that drops either mask
       would pass.
     - high
     - The model and the bench gain ``TBL_DIS`` as patches in ``eco/b1/``,
       applied to B1's copy only, with directed cases in existing runs.
     - B1 bench runs ``workload``, ``axi``, ``reset_core``,
       ``reset_axi``, ``tagged`` and ``review2``; mutants on the B1 RTL;
       sign-off faults ``b1_hit_unmasked`` and ``b1_operation_unmasked``
   * - 29
     - With table 1 disabled, a branch that misses every tagged table and
       mispredicts would allocate in table 1, which is masked, and
       ``allocate[2]`` needs provider 1, which S5 never selects. No new
       entry reaches any tagged table.
     - high
     - Kept, and stated in the interface: allocation stays in ``p + 1``
       only, so disabling table ``j`` stops new entries above it for
       slots provided below it. Moving the allocation to the next enabled
       table would rebuild the cones of ``uq_alloc_q`` and ``uq_valid_q``
       of tables 2 to 5, about 40 more gates against the 1% limit, and
       would put short-history branches into much longer histories.
     - B1 bench run ``review2`` (allocation trials with the next table
       disabled, no other table allocating), against the model
   * - 30
     - The write that starts a clear (``CTRL`` = 0x7) also loads
       ``TBL_DIS``, so the interface's "keeps its value" was wrong for it,
       and a clear re-enabled every table.
     - medium
     - The interface states that every ``CTRL`` write, ``CLEAR`` and
       ``SNAP`` included, writes ``TBL_DIS``, ``PRED_EN`` and
       ``TRAIN_EN``, so software writes the current bits with it.
     - B1 bench run ``reset_core`` (software clear with tables disabled);
       every run compares ``TBL_DIS`` with the model in every cycle
   * - 31
     - "``r`` redirects (0, 1 or 2)" is no bound: redirects have no ready,
       and three at ``t``, ``t + 1`` and ``t + 2`` put the forming edge at
       ``t + 6``.
     - low
     - The interface's Updates section gives the forming edge
       ``t + 3 + r`` for any ``r``, and the table cites it.
     - B1 bench run ``review2`` (0 to 3 redirects, the write's edge from
       two before to two after the forming edge)
   * - 32
     - The provider logic hangs off several repeaters of each result bus,
       from x = 253 to 387 um, so a mask after the last repeater would
       leave most loads unmasked.
     - low
     - Each mask stands on the hit bit's net ahead of its first branch in
       the hub. The equivalence check against the resynthesized B1 RTL
       fails on any unmasked load.
     - ECO log of ``top_B1``; sign-off equiv of B1
   * - 33
     - Chain 7 grows from 56 to 61 registers and inverts from end to end,
       and the integration notes still said that B0 and later keep the
       chains.
     - low
     - The integration notes give chain 7's length and inversion in B1.
     - ``make scan-flush-b1``
   * - 34
     - "``DISPLACED`` behaves as before" read as equal counts, the parity
       counters and the credit timing were not stated, and the 1% budget
       was not derived.
     - low
     - The interface says which rules are kept, that ``PERRn`` and
       ``DISPLACED`` still count a disabled table's lookups, and that its
       credit never holds ``upd_ready`` low. The plan counts about 95
       cells against 142.
     - B1 bench run ``workload``; ECO log of ``top_B1``
   * - 35
     - The hub and partition shares of the far tables' paths add up to more
       than the period (572 + 366, 651 + 366 and 711 + 326 ps against
       925.9 ps). A partition that spends its whole 600 ps result budget,
       which its own sign-off allows, takes ``res_hit[7]`` of table 5 into
       ``s5_dir_q[7]`` from +22.8 to -55.6 ps flat while both levels pass.
     - high
     - The split binds the partition alone, and the plan and the SDC say
       so. The top is signed off against the partition's timing views,
       not its budgets, and flat timing across the hierarchy checks the
       whole path. The grade's results meet by +129.1 ps flat.
     - Sign-off slack of ``bpu_1080``; ``make flat-timing-1080``; path
       classes of ``top_1080_3``
   * - 36
     - Nothing held the clock-alignment window at B1's size. Both limits are
       short paths (``u_axi.command_q`` to ``u_events.command_q`` at
       +32.7 ps), which a new synthesis with SLVT can shorten, and a chip
       aligned for B1 would then fail hold on the grade.
     - medium
     - An own check derives the grade's window from its crossing classes
       at both corners and requires it to contain B1's. The grade allows
       68.1 ps late and 41.7 ps early, B1 66.1 and 32.7 ps.
     - ``make check-window-1080``, and ``check-window-case``, which fails
       with the layouts swapped
   * - 37
     - A 60 ps pad on the fold registers puts them at 368 to 371 ps at the
       slow corner, over the 350 ps that the clock check allows, and with
       the late derate it gains only about 57 ps, which leaves the loop at
       -8.1 ps.
     - medium
     - The plan quotes offsets with the derate and requires the tree to
       be shorter by the pad, or a listed exception. The grade's loop met
       by +102.7 ps from synthesis at its period, so no skew was applied.
     - Path classes of ``top_1080_3``; ``make check-clocks-1080``
       (insertion 291.4 ps mean, 300.6 ps at most)
   * - 38
     - The request inputs' worst hold path is the enable branch itself.
       With the accept gate and its buffer in SLVT it reads +9.2 ps, under
       the 10 ps margin, and any hold delay put back lies on the failing
       setup path.
     - medium
     - The hold delay of the request inputs is part of their closure. The
       grade's request inputs meet by +87.3 ps setup and +17.5 ps hold.
     - Path classes of ``top_1080_3``; sign-off slack of ``bpu_1080``
   * - 39
     - Flat timing takes its reference from every register of the
       hierarchy and picks a checkpoint macro's gated clock pin at the fast
       corner, so port hold reads about 15 ps away from the sign-off, whose
       reference lies among the hub's registers.
     - medium
     - Port budgets are judged by the sign-off. The flat runs and the
       path classes judge the paths between registers and across the
       partitions' pins, and the plan says that their port figures differ.
     - Sign-off slack of ``bpu_1080`` (port budgets); ``make
       flat-timing-1080``
   * - 40
     - Hold into the folds after the skew and SLVT would be +13 or +4 ps on
       the core reset's branch, not the +18 ps that the plan gave.
     - low
     - No skew was applied. Hold into the folds is +16.8 ps at the fast
       corner in the grade.
     - Path classes of ``top_1080_3``
   * - 41
     - ``u_redirect.pass_q`` to ``g_fold[87]`` missed by 29.9 ps and lay in
       no class, so only the whole design's line would have shown it.
     - low
     - The path-class report has a class for the redirect restore into
       the GHR and the folds. It meets by +126.8 ps in the grade.
     - Path classes of ``top_1080_3``
   * - 42
     - A timing patch that adds or moves state cannot be proved by an
       equivalence check that matches registers, and the plan named no
       other proof.
     - low
     - A patch needs a proof against B1's module with its invariant, by
       induction. No patch was needed, and ``eco/1080/`` holds none.
     - ``make src-1080`` (B1's patches alone)
   * - 43
     - The partition SDC's comment gave the hub 520 ps and the partition
       330 ps, against the plan's 572 to 711 ps and 260 to 345 ps.
     - low
     - The comment gives run G's measured port paths and says that the
       split binds the partition alone.
     - ``constraints/bpu_table_1080_func.sdc``
   * - 44
     - The C1 model and bench patches were to be written with the RTL patch.
       A misreading shared by both (the displaced test kept on the skipped
       table ``p + 1`` instead of the target ``q``) passes: provider 0,
       ``TBL_DIS[1]`` set, table 1's lookup displaced and table 2's not. The
       rule allocates in table 2, RTL and model both allocate nothing, and a
       fault that restores B1's rule still fails the bench on the plain case.
     - high
     - The model and bench patches are written first, from the interface's
       C1 text alone, by another author, and committed before the RTL
       patch. Directed cases cover a displaced skipped table with the target
       not displaced, and the converse.
     - C1 bench, ``make bench-c1``; the ``[[fault]]`` that restores B1's
       rule in ``signoff/bpu_c1.toml``
   * - 45
     - A ``[frozen]`` table with placement, clock tree and logic alone cannot
       show that C0 only added spares: ``logic`` ignores buffers and sizes
       and ``placement`` sees only start cells, so an added hold buffer or a
       resized cell passes. An ``except`` for the tie cells alone matches no
       change and fails as unlisted.
     - medium
     - ``netlist`` is kept as well, and spare gates, tie cells and spare
       flops share the prefix ``spare_`` under one ``except``.
     - Sign-off of ``bpu_table_c0`` and ``bpu_c0`` (frozen)
   * - 46
     - Spare flops kept off the chains fail two released checks: the
       partition's floorplan and scan check (every flop on ``scan_en``, all
       in one chain) and the scan flush, which counts every scan flop of a
       clock as a chain member.
     - medium
     - Both leave out only prefixed flops with ``D``, ``SI`` and ``SE``
       tied, and are seen to fail with one spare stitched into a chain. The
       released levels' checks pass unchanged, and the integration notes
       give the chain lengths.
     - ``make check-spare-scan-case``, ``check-final-table-c0``,
       ``scan-flush-table-c0``, ``scan-flush-c0``, ``scan-flush-c1``
   * - 47
     - The ``axi_clk`` to ``clk`` alignment window was not checked for C0 or
       C1, though spare flops hang on leaves of both clocks and C1 adds logic
       from ``TBL_DIS`` into u3. A window 1 ps shorter than B1's goes unseen,
       and a chip aligned for B1 misses hold.
     - medium
     - ``check-window-c0`` and ``check-window-c1`` require each window to
       contain B1's (66.1 ps late, 32.7 ps early), and the check is seen to
       fail on a window 1 ps short of B1's.
     - ``make check-window-c0``, ``check-window-c1``,
       ``check-window-c-case``
   * - 48
     - ``make ci`` takes about 16.5 to 20.5 minutes and the job adds about 2
       (the C1 bench and three early checks), so the 20 minute aim is missed
       while the steps run one after another.
     - medium
     - Independent bench and early steps run two at a time, each measured,
       and the README names the step that gives way if the total is still
       over.
     - ``make ci`` on 4 cores, times in the README
   * - 49
     - Squares of 20 um leave no room for legalization: their corners are
       20 um from the centre. The partition built so had three logic cells
       20.0 to 20.4 um from the nearest ``AOI22x1`` or ``SDFHx1``, and
       legalization moved some spares up to 10 um over a bank column.
     - medium
     - The squares are 18 um, and the reach is checked on the final layout.
     - ``make check-spares-table-c0`` (worst 17.6 um),
       ``check-spares-c0`` (worst 18.4 um)
   * - 50
     - The hub cannot reach all of its logic within the 3% share. Reaching
       every logic cell of ``top_B1`` needs 46 to 48 groups (4.2%), because
       registers and gates beside the far partitions stand in the strips up
       to 111 um from the hub, and an x1 spare driving 120 um has 350 ps of
       slew at the slow corner.
     - high
     - The logic regions are taken from the floorplan: the hub's column
       between the partitions next to it and the east end of the north strip.
       The 338 logic cells in the strips beside the partitions stand outside
       them, and the plan says that a fix there takes spares from the column
       with spare buffers on the way. The check lists the cells that stand
       apart.
     - ``make check-spares-c0`` (8,188 cells reached, 6 apart, 338
       outside)
   * - 51
     - A bound for one spare does not cover a chain of them. C1's select
       maps to about 34 spare gates in 5 levels, which at 20 um a level adds
       180 ps against +171.5 ps of slack into ``uq_valid_q[5]``, and only 10
       hub groups lie within 20 um of the allocation logic.
     - high
     - The RTL patch computes each provider's target from ``TBL_DIS``
       alone, and the fix was tried on C0's spares before C0 was signed off
       (19 gates and 5 constant inverters). That trial read +83.0 ps in the
       ECO's session, which timed without the sign-off's derates; the
       sign-off read -110.2 ps, and three attempts ended at -107.5 ps. C0's
       mix was then revised so that one spare forms two products
       (``AOI22x1``, ``AOI221x1``) and C0 built again, and the select was
       written for two spares on each decode's path; the fourth attempt
       reads -31.4 ps on two endpoints. Closed by the fifth attempt: the
       enables enter through spare buffers of the fix's own at their
       registers, and a plan maps the whole select by a stage model, with
       every product gate within 20 um of the AND gates; +17.2 ps at the
       sign-off.
     - Sign-off of ``bpu_c1`` with ``--record`` (``top_C1_5``, slack
       +17.2/+9.7 ps), ``runs/bpu_c1.rst``
   * - 52
     - A spare flop on the leaf of ``u_events.command_q``, the capture of the
       crossing that sets the early side of the window, delays that leaf by
       about 2 ps and moves the early limit from 32.7 to about 30.4 ps.
     - medium
     - No spare flop takes a clock leaf that clocks a register at either end
       of a path between the clocks (665 registers on 46 leaves).
     - ``make check-window-c0``
   * - 53
     - The hub group's figures disagreed: nine gates against the plan's ten,
       two inverters where the plan's rounding gives three, and 1.516 um2 for
       the cells listed against the 1.604 um2 given.
     - low
     - The hub group has ten gates (three ``INVx2``), 14 cells and
       1.574 um2, in 30 groups (2.93%); with the revised mix, 1.691 um2.
     - ``make check-spares-c0`` (mix, share)
   * - 54
     - The utilization figures were wrong: run G stands at 52.6% by the
       floorplan check and 53.6% with the spares, and 3% would still meet the
       bound.
     - low
     - The plan gives 52.6% and 53.6% and says that 2.45% leaves 0.4 points
       to the bound where 3% would leave 0.1; with the revised mix, 53.7%,
       0.3 points, and nothing at 3%.
     - ``make check-final-table-c0`` (53.7%)
   * - 55
     - The plan said that the ECO routes only the new nets, but 52 nets with
       unchanged pins had new wires in the first C0 partition, and nothing
       bounded it. The router may also move a clock net, which
       ``clock_tree`` does not compare.
     - low
     - The plan says that neighbours may be routed again. The ECO lists
       every net routed again and stops when a register's clock arrival
       moves by more than 2 ps.
     - ECO logs of runs C0_B (65 nets, no other clock net, 0.56 ps at most)
       and ``top_C0_B`` (26 nets, one clock leaf, 1.13 ps at most); before
       the mix's revision, C0_A (57 nets) and ``top_C0`` (31 nets, one clock
       leaf, 1.13 ps)
   * - 56
     - The spare check failed C1 by design: reach counted spares that a fix
       had taken, and the ``QN`` test ran only while no spare was taken.
     - low
     - Reach counts free spares only, and after a fix it is a figure for the
       next one; the check lists the spares taken and always tests ``QN``.
     - ``make check-spares-c1``
   * - 57
     - The C1 cut takes ``TBL_DIS`` as early, but B1's repeater brings table
       3's enable to u3 at 0.60 ns with a 238 ps slew under the fix's seven
       new loads, and ``allocates[0]`` reaches the AND gate at 0.914 ns,
       with the decode. The select's constraints gave the enables 100 ps.
     - high
     - The select's constraints give the arrivals measured in C0 (enables
       600 ps at u3, displaced bits 420 ps, decodes 1,000 ps). Closed by the
       fifth attempt: the fix takes each enable at its register's output
       through an ``x4`` spare buffer, and B1's repeaters keep C0's loads
       (``load_slew4481``: two loads, 111.9 ps against C0's 107.8 ps);
       ``allocates[]`` leaves its gates at 0.66 to 0.79 ns in the session.
     - Sign-off of ``bpu_c1`` with ``--record`` (``top_C1_5``);
       ``runs/bpu_c1.rst`` (repeaters' loads and slews)
   * - 58
     - The clock-alignment window's late side is the smaller of the hold from
       ``clk`` to ``axi_clk`` and the setup from ``axi_clk`` to ``clk``; with
       the ``TBL_DIS`` paths into u3 short of setup, C1's window no longer
       holds B1's 66.1 ps.
     - high
     - Closed by the fifth attempt: every path from an enable has 113.9 ps
       or more of setup in the window's timer, and the late side is again
       the hold from ``clk`` to ``axi_clk`` at the fast corner.
     - ``make check-window-c1`` (66.2/32.7 ps against B1's 66.1/32.7 ps)
   * - 59
     - Two spares on a decode's path leave out the new load on the gate that
       forms the decode: ``_16062_`` (``AND4x1``) drives five spares where it
       drove two, 112 ps against 40 ps, and a metal-only fix cannot resize
       it.
     - high
     - The record gives the cut gates' loads and delays. Closed by the
       fifth attempt: a buffer after the AND gate was modelled and tried (an
       ``x4`` spare takes 64 ps, more than the load that it saves), so the
       plan keeps each AND gate's loads within 20 um instead (``_16103_``,
       four loads, 110 ps at the sign-off; the decodes' worst path +17.2 ps).
     - Sign-off of ``bpu_c1`` with ``--record`` (``top_C1_5``); ``make
       flat-timing-c1`` (+5.3 ps)
   * - 60
     - An ``AOI221x1`` serving as an ``AOI22x1`` is 11 to 20 ps slower at the
       same load and slew, and two stand on each failing path. The spare
       check passed over a taken spare's input left on a tie.
     - medium
     - The plan gives the cost. The spare check lists every input of a
       taken spare that is left on its tie.
     - ``make check-spares-c1`` (four ``C`` inputs listed)
   * - 61
     - The shape rule counts products, not their widths: the hub has no
       ``AO22`` gate, and ``AOI22x1`` comes from ``AO32`` and ``AO33``. Its
       order (forms, then terms, then products) was not argued apart from
       C1.
     - medium
     - The plan says why products and terms are counted and forms first,
       that the rule followed C1's first attempts, and that the cells follow
       from each level's counts.
     - ``make check-spares-c0`` and ``make check-spares-table-c0`` (mix)
   * - 62
     - The reach bound is tight: 43.9 ps for an ``AOI221x1`` at 20 um is one
       edge through the first input, from an ``INVx2``, without the 5%
       derate (46.1 ps with it), against +46.7 ps. After C1 the free spares
       leave 4,401 logic cells beyond 20 um of some type, at most 78.1 um.
     - medium
     - The plan says so and that a fix's own timing decides; the spare
       check gives the reach left after a fix.
     - ``flow/spare_reach.tcl``; ``make check-spares-c1`` (reach)
   * - 63
     - The partition's shape counts were one high (``AO331`` 73, not 74),
       and its 19 majority gates had no row.
     - low
     - Counted again from run G's netlist; the plan names the majority
       gates.
     - Specification, Spare cells
   * - 64
     - The C1 text still described the first fix (a constant one from a
       spare inverter, 19 gates, four levels, -107.5 ps).
     - medium
     - The specification and the record describe the fourth attempt and
       keep the first three as its history.
     - ``runs/bpu_c1.rst`` against the ECO log
   * - 65
     - The share table kept the first mix's areas (49.9 and 47.2 um2) and
       53.6%.
     - low
     - 53.4 and 50.7 um2, 0.127 um2 a cell, 53.7%, 0.3 points to the bound.
     - ``make check-targets-table-c0`` (53.7%)
   * - 66
     - The revised C0 and C1 had only a slack run behind them.
     - medium
     - Both were signed off again with ``--record`` and every own check ran
       on them.
     - ``make record RECORD_LEVELS='bpu_table_c0 bpu_c0 bpu_c1'``; own
       checks in ``runs/bpu_c0.rst`` and ``runs/bpu_c1.rst``
   * - 67
     - B1's late side, 66.1 ps, is its hold from ``clk`` to ``axi_clk`` at
       the fast corner, and C0 sits exactly on B1's figures. A fix that moves
       a crossing register's clock arrival, or leaves any setup from
       ``axi_clk`` to ``clk`` below 66.1 ps in the window's timer, narrows
       the window that a chip aligned for B1 relies on.
     - high
     - The ECO compares every register's clock arrival at both corners with
       C0's from the same extraction, stops above 2 ps and lists each
       crossing register beyond 0.1 ps; the window check compares both
       sides with B1's.
     - ECO log of ``top_C1_5``; ``make check-window-c1`` (66.2/32.7 ps)
   * - 68
     - Five crossing registers' clock arrivals move by 0.146 to 0.173 ps at
       the slow corner (``u_redirect.check_q`` the most), beyond the 0.1 ps
       that the window check resolves; none does at the fast corner, where
       the window's binding terms stand. The fix's nets run beside clock
       wires for short lengths (9.0 um of ``c1_038`` beside
       ``clknet_4_9__f_clk_registers``).
     - low
     - Open. The fix's nets on M2 to M4 kept the crossing registers within
       0.072 ps, but the router moved 25 other nets and a clock leaf; on M2
       to M5 a crossing register moved by 0.271 ps. The ECO lists the moves,
       and the window holds.
     - ECO log of ``top_C1_5`` (clock arrivals against C0);
       ``runs/bpu_c1.rst``
   * - 69
     - The window's timer reads below the sign-off on these paths (15.3 ps
       on the fourth attempt's), so 66.1 ps there is about 81 ps at the
       sign-off, and gates fed by ``TBL_DIS`` alone stood at 10.1 to 43.8 ps
       in the ECO session. Setup alone does not show them.
     - high
     - Every trial lists each ``clk`` endpoint that ``axi_clk`` reaches below
       66.1 ps in the window's timer, and the update queue's setup from each
       clock, by which the offsets are measured on one set of paths; the
       plan holds the paths from an enable 100 ps before their due time.
     - ``make window-paths-c1`` (none below 66.1 ps at either corner;
       113.9 ps the least); offsets in ``runs/bpu_c1.rst``
   * - 70
     - Wider spacing for the fix's nets (commit ``10ffbad``) made the router
       move 206 other nets and two clock leaves.
     - medium
     - The fix's nets keep the default rules on M2 to M6, the ECO lists the
       nets that it routes again and stops when any other net or clock wire
       changes.
     - ECO log of ``top_C1_5`` (84 nets, 0 other, no clock net)
   * - 71
     - The specification's reach table has no row for ``NOR2x1``,
       ``OAI22x1`` or ``BUFx4`` and assumes one load, so it cannot budget a
       chain whose gates drive up to seven loads over 100 um.
     - medium
     - A plan times each candidate mapping by a stage model with each
       driver's fan-out, wire and slew, C0's arrivals and due times and the
       sign-off's derate, and prints each stage before any wire is made; the
       reach table only bounds the candidates.
     - ECO log of ``top_C1_5`` (plan against the routed figures: within
       about 20 ps a stage)
   * - 72
     - A register on the ``TBL_DIS`` path would give the select a cycle, but
       the interface makes a ``CTRL`` write take effect at the ``clk`` edge
       after its ``axi_clk`` edge.
     - medium
     - No register is added: the C1 RTL, model and bench patches, the
       select's function and the planted faults stay as release 1.3 has
       them; the fifth attempt changes the select's cells only (nine
       buffers added).
     - Sign-off of ``bpu_c1`` (equivalence, bench, gate simulation,
       faults)
   * - 73
     - A buffer after each AND gate that forms a decode would leave that
       gate one load.
     - low
     - Modelled and tried in the session: with the buffer the ``AND5x1``
       takes 75 ps and an ``x4`` spare 64 ps more, against 104 ps for the
       gate with its four loads, so the fifth attempt has no such buffer and
       the plan keeps the loads within 20 um instead.
     - Trials in ``runs/bpu_c1.rst``
   * - 74
     - The draft keeps the queue's slots as one array written from 39 gated
       processes. Synthesis infers a memory (``$mem_v2``) that the mutant
       check's proof cannot model, so three mutants that the released draw
       settles (a gate's test enable stuck at 0, ``bank_enable`` stuck at 1,
       ``uq_valid`` stuck at 1) count as survivors and the draw stands exactly
       at its bar, 26 of 30.
     - high
     - Each slot is a register of its own generate scope, read through an AND-
       OR of the slots; the trial's draw then catches 27 of 30 and 20 of 20,
       the three set aside.
     - Mutants of the trial (``bpu_table_d0.toml --only mutants``),
       runs/bpu_table_d0.rst
   * - 75
     - The clock-gate wrapper has no procedure, so coverage would hold it to
       toggles, and ``scan_en`` never rises in a functional run (3 of 4 bits).
     - medium
     - None: the trial's coverage passes without an exclusion (3 of 3 items),
       and an exclusion of ``scan_en`` in ``bpu_clock_gate`` matched 0 points
       and failed.
     - Coverage of the trial (``--only coverage``)
   * - 76
     - The plan enabled the checkpoint valid bits by the write decode alone,
       but ``rst_n`` clears them (duty 0.0170 a bit against 0.0142 for the
       displaced bits); after a core reset in mid-traffic an ID written before
       it would stay valid and an update to it would train from a zero
       checkpoint.
     - medium
     - The valid bits' gate is enabled by the write decode or the core reset,
       and the displaced bits of an ID share it.
     - D0's bench runs ``reset_core`` and ``reset_both`` (when D0 is built)
   * - 77
     - The top's clock balance and trim take the mean of every register. With
       384 hub registers gated, arriving later, the ``clk`` mean rises about
       6.4 ps and the ``axi_clk`` tree follows it, so the window's late side
       falls to about 62 ps; raising the partition's insertion by its later
       mean (146.6 against 120.2 ps) pads both hub trees by about 16 ps and
       costs each side about 1.6 ps in derate.
     - medium
     - Balance and trim use ungated registers only, the partition's insertion
       is its port registers' mean, and the window is checked on the clock-tree
       database with 3 ps to spare on each side, then at the end.
     - D0's ``check-window`` on its tree and its final layout (when D0 is
       built)
   * - 78
     - The project's flat timing holds ``scan_en`` at 1 at the port in shift
       mode, where a gate whose test enable is 1 passes no edge in the timer,
       so every gated register is untimed in shift, and the trial's worst hold
       is such a shift path (+18.5 ps into a slot's ``SI``).
     - medium
     - D0's flat timing holds the scan flops' ``SE`` pins in place of the port
       and fails on any register clock pin without an arrival.
     - D0's flat timing (when D0 is built); the sign-off times shift in the
       trial (hold +17.2 ps)
   * - 79
     - D0 is called a drop-in part, but its partition chains hold 2,690
       registers against B1's 2,612, which changes the chip's test program.
     - medium
     - The specification states the new length (the chain still does not
       invert), and the integration notes will give it when D0 is built.
     - D0's scan flush (when D0 is built)
   * - 80
     - The plan put D0 near 48.5% utilization; the trial's hold buffers took
       2.7 points, the placed check wants 47% to 51% and the trial placed at
       44.2%, and 'answer with a reason' would relax a target.
     - medium
     - Figures from the trial with the chain ordered by gate (44.1% placed,
       45.1% at global route, about 46% with spares); both misses are to stand
       in D0's pending list with their figures.
     - ``make report-table-d0`` on the trial; D0's ``check-table`` and ``check-
       targets-table``
   * - 81
     - Only table 0's figure was given for the trial, and the saving differs by
       table, so the gap between six times table 0 and the sum moves.
     - low
     - Every table of the trial measured on the basis and given beside the
       targets (8.4 mW gap against 9.1 mW in B1).
     - ``make power-tables-d0``
   * - 82
     - The banks' Liberty power was all called clock energy, but 2.51 pulses a
       cycle at 2.72 pJ give 6.54 mW of the partition's 7.06 mW; each bank
       carries 0.128 mW of leakage.
     - low
     - The specification and the study split the Liberty part into pulses and
       leakage (39.2 and 3.1 mW over six partitions, 19.0 and 0.5 mW for the
       checkpoint macros).
     - ``make power-split`` (energy per edge without leakage)
   * - 83
     - The figures behind keeping D0's draws out of CI were not measured: the
       4-core run is in the README only, and the trial's first draw ran with
       its proofs skipped.
     - low
     - The trial's draw with working proofs took 170 s on 15 cores; CI took 901
       s on 4 cores with the top's draw at 513 s (README) and 452 s on 15
       (release 1.4), so the D0 draws run in ``make signoff`` and ``make
       release``.
     - runs/bpu_table_d0.rst, README
   * - 84
     - C0's spare ECO hangs each spare flop on the leaf of its nearest register
       with a buffered clock and does not skip leaves below a gate, so in D0
       most spare flops would land behind gates.
     - low
     - D0's spare ECO leaves out registers whose clock passes a gate; the spare
       check fails on a spare flop behind a gate (seen to fail).
     - ``make check-spares-case`` (gated case)
   * - 85
     - The plan quoted gate slacks from two extractions and left the bank gates
       out of its ranges.
     - low
     - One extraction, the routed trial's, per group with the bank gates: slots
       400.5 to 614.4 ps, merge 300.4 to 433.2 ps, banks 48.1 to 101.6 ps.
     - ``make enables-table-d0``
   * - 86
     - The draft took the top's 199.3 mW as 96 mW of stated SRAM figures and
       about 100 mW of logic, but the sign-off adds each macro's stated figure
       to its Liberty power, which charges about 2.7 pJ a clock pulse; a
       partition's standard cells draw about 5.5 mW, and a 22.0 mW goal would
       have asked 2.6 mW of it.
     - high
     - A power study first, on the sign-off's own figures and
       ``power/instances.tsv``, with each macro's stated and Liberty parts
       apart; the released documents corrected; the goals set from a trial
       partition.
     - ``make power-basis``, ``make power-split``, runs/power_study.rst,
       corrections in runs/bpu_1080.rst and runs/bpu_route.rst
   * - 87
     - The basis was not fixed: run G was measured with the A0 bench, the tops
       and the grade with the B1 bench, which runs tables disabled after 5,256
       ns, and table 1 in place of table 0 moved C0 by 0.47 mW.
     - high
     - One basis stated in the specification (workload run, revision's defines,
       0 to 5,256 ns, typical, functional, ``u_table0``) and B1 and C1 measured
       again on it.
     - ``make power-basis`` (run G gives 24.591 mW under the A0, B1 and C1
       benches)
   * - 88
     - Gate enables decoded from other state, or a bench that counts clock
       pulses inside the design, cannot be settled by the sign-off's draw; the
       partition's draw stood at its bar.
     - high
     - Every enable is the hold multiplexer's own select, and the mutants were
       drawn on the draft before the plan's review.
     - Mutants of the trial, finding 74
   * - 89
     - Nothing kept B1's clock-alignment window on a new top, whose sides are
       set by crossing registers that a gating plan could take.
     - medium
     - Registers at either end of a path between ``axi_clk`` and ``clk`` stay
       ungated, and the window is checked on the clock-tree database before
       routing (finding 77).
     - D0's ``check-window`` (when D0 is built)
   * - 90
     - C0's spare ECO puts spare flops on the leaf of the nearest register, and
       the spare check accepted any buffered leaf, so spare flops would land
       behind gates; C0's partition left little area for gates.
     - medium
     - Spare flops only on ungated leaves, the spare check failing on one
       behind a gate; the area is budgeted with the spares in the plan.
     - ``make check-spares-case`` (gated case), the specification's Revision D0
       (Area)
   * - 91
     - Only the run, the window's end and the mode of the power basis were
       fixed: a configuration could skip the table clear (``from_ns = 300``,
       0.53 mW of table 0), take the slow corner, measure ``u_table3``
       (19.18 mW), or state ``macro_mw.bpu_table`` at the top in place of the
       partition's own run, and pass validation.
     - high
     - The corner and the window's start are fixed with the rest; D0's
       configurations measure ``dut.u_table0`` and state no ``macro_mw`` for
       the partition, and the project's power table fails otherwise.
     - ``make power-basis-d0`` and its case; D0's sign-off runs on the basis
       (partition 21.329 mW, top 178.215 mW)
   * - 92
     - The trial's tree padded every partition register to the gated ones'
       depth (144.6 ps against run G's 120.2 ps), which would delay the top's
       hub trees by 18 ps or more, take 1.2 to 1.6 ps from each side of the
       clock-alignment window through the derates, and raise the top's
       insertion to about 341 ps; and the strap ``cfg_untagged`` reaches gated
       merge registers, so not every port register can stay ungated.
     - high
     - The partition's gates hang on a branch of their own at the clock pin
       and the register tree is balanced against it, so every register stands
       at run G's insertion; the strap is left out of the port registers'
       rule; the top's crossing paths get repair targets of their own in the
       flow, sized for B1's window with 3 ps to spare on the clock-tree
       database.
     - D0_2 (124.5 ps, port skew 5.4 ps); ``top_D0_5``: window 84.7 and
       55.1 ps on the clock tree (``make check-window-d0-cts``), 113.0 and
       68.9 ps at the end, insertion 289.1 ps
   * - 93
     - The floorplan and targets checks read the released partition's core
       area and bank edges, so D0's layout on its own outline would read 46.2%
       and its east banks as not flush.
     - medium
     - The checks read the core area and bank edges from the level's own flow
       settings, with a case that fails when D0's layout is read against the
       released core.
     - ``make check-final-table-d0``, ``make check-placed-table-d0``,
       ``make check-floorplan-d0-case``
   * - 94
     - The draft locked a partition ceiling of 7,290 um2 before D0's outline
       was fixed, so a later build up to 81.2 um wide would pass the limit and
       the checks with another LEF and GDS, and at the ceiling the final
       layout would read 49.97%.
     - low
     - The job ends at D0's RTL freeze with the outline derived and recorded
       (79.434 x 89.64 um, 7,120.5 um2), which then joins the locked limits.
     - The specification's Revision D0 (Area), runs/bpu_table_d0.rst
   * - 95
     - A release run writes no row of ``runs/signoff.csv`` (finding 21), and
       ``check-released`` takes release 1.5's checksums from the release
       commit's rows, so D0's rows written from the release run would fail
       against the release.
     - high
     - D0's two levels are signed off with ``make record
       RECORD_LEVELS='bpu_table_d0 bpu_d0'`` on the locked outline and the
       ``[frozen]`` table, and those rows are in the release commit; the
       release record quotes the run's figures.
     - The record run at ``e9abbd3`` (SIGNOFF PASS, 28 and 30 checks, rows
       equal byte for byte to D0_2's and ``top_D0_5``'s); release 1.5
   * - 96
     - ``power-table`` and ``power-split-d0`` read B1's and C1's power runs,
       which only ``make power-tables`` and ``make power-basis`` made and no
       check depended on, so both failed from an empty build folder.
     - high
     - The runs are steps of the release (lane W) and prerequisites of both
       checks, which make what they read.
     - Release 1.5 from an empty build folder (lane W)
   * - 97
     - ``handoff-D0`` ran only ``make final-d0``, whose hub synthesis needs
       the D0 partition's Liberty views and whose floorplan reads B1's DEF,
       so alone from a clean clone it stopped at a missing rule; ``make
       handoff`` left D0 out, and the D0 pin-list check read the committed
       list.
     - medium
     - ``handoff-D0`` builds B1's layout and D0's partition views before
       D0's top, and ``make handoff`` takes D0, with the typical corner's
       model too, ahead of the pin-list checks.
     - Release 1.5 from an empty build folder (``handoff``, then
       ``check-pin-list-d0``)
   * - 98
     - The draft held D0's sources, scripts and rows as release 1.5 in every
       outcome, the fallback included, so a later fix of an unsigned D0 at
       its cause would fail ``check-released``.
     - medium
     - In the fallback, release 1.5 holds nothing of D0 and is named as the
       nine levels released again; D0 joins the release checksums only once
       it is signed off with ``--release``.
     - Release 1.5 (``tests/released_1_5.sums``, ``make
       check-released-case``)
   * - 99
     - Run in series, eleven levels, their checks, the proofs at two depths
       and the power runs come to five or six hours, and a failed step means
       a second run, against a session of eight hours.
     - high
     - The release runs in lanes from measured step times: builds in series
       (about 11 minutes), one whole sign-off at a time as the builds end,
       and the own checks, power runs and proofs in four lanes beside them;
       the released flows keep their thread counts.
     - Release 1.5 (``runs/release_1_5.rst``)
