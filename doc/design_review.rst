Design review
=============

The architecture plan and the specification were worked through case by case
against the requirements, and every fault below is shown by the case that
breaks it. Rows R1 to R9 restate the faults found in the plan together with
the specification's answer, rows A to E are further cases in the plan,
rows S1 to S11 are faults in the specification, each fixed by a change to
the specification or the interface description, and rows C1 to C10 are later
changes to the plan made while the units were built, placed and routed.

.. list-table::
   :header-rows: 1
   :widths: 12 40 9 27 12

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1 clock gate, reset and wake
     - With no traffic the gated flops see no clock edge. Reset never reaches
       them, the gate enable stays unknown, a ring access to an idle port
       never finishes and a ``sec_tick`` in an idle gap is lost.
     - serious
     - The reset synchronizer is alone on the free branch. The enable is the
       OR of the ``ing_valid``, ``fsync``, ``sec_tick`` and ``reg_req`` pins,
       the busy terms, the synchronized reset and ``test_mode``. S3 and S4
       cover two cases that this leaves open.
     - four-state Icarus run, idle, ring_reset
   * - R2 port registers on two clock branches
     - Ingress registers on the free branch and egress registers behind the
       gate differ by 150 to 250 ps, against a port skew limit of about
       30 ps.
     - serious
     - Every flop of the partition, port registers included, is behind the
       one ICG at the clock root, and the wake is taken straight from the
       pins.
     - flow's placement and signoff runs
   * - R3 one-sided resets on the ring crossing
     - ``ring_rst_n`` alone clears the request toggle and the core runs a
       transfer that the master never sent. ``rst_n`` alone clears the
       acknowledge and a write is reported done but lost.
     - serious
     - Each reset is synchronized into the other domain and holds both
       handshake ends, the ring side answers with errors until the core is
       ready, and the minimum lengths are 24 core and 4 ring cycles for
       ``rst_n`` and 4 ring cycles for ``ring_rst_n``. See S2 and S4.
     - ring_reset
   * - R4 queue framing and short rows
     - A row with no payload leaves more than 128 words in the queue by
       row 4, and a 95-word POH run shifts every later entry by one group.
     - serious
     - Rows follow the markers, a run of the wrong length or a short, early
       or missing frame discards the frame, walks start only on whole
       96-word runs, and the shortest row is derived from the walk length.
       That derivation fails as written (S1), and so does the queue rule
       at ``ing_sof`` (S11).
     - frames
   * - R5 macros never initialized
     - Page I, partials and compensation start random, so AIS and rewrites
       hit random slots and the first B3 compare flags most slots. The
       installed macro models OR each write into the old word.
     - serious
     - A 256-cycle initialization walk writes every address after ``rst_n``
       while the lane passes words unchanged and the register port refuses.
       The first compare is skipped, and the wrappers use the project's own
       models with plain writes.
     - init, four-state Icarus run
   * - R6 trace macro array congests M6
     - With the logic column beside a row of four 256x256 macros, about 1,054
       nets cross the nearest macro over about 984 usable M6 tracks.
     - serious
     - Not a matter for the specification. The top keeps the plan's central
       logic column with two mirrored macro columns on each side.
     - flow's placement run (global route overflow)
   * - R7 top IR share
     - At 1.3 to 1.4 W/mm2 and one feed point per 50 um bump, the top's drop
       reaches 2.2 to 2.4%, over a 2% share.
     - serious
     - The 3% limit is split as 0.5% in a partition and 2.5% at the top, and
       each bump is modelled as a 16 um pad feeding the M9 straps at several
       points.
     - flow's signoff run (IR at each level)
   * - R8 ``fsync`` and ``sec_tick`` at both levels
     - 330 ps at the top pin plus about 200 ps of wire to the far partition
       leaves nothing for a partition timed at 330 ps.
     - moderate
     - Both are registered beside the top pins and reach all four partitions
       after the same number of register stages.
     - flow's signoff run (flat timing to ``u_port0`` and ``u_port3``)
   * - R9 path beyond the accumulator bank
     - With 48 entries the 49th STS-12c path indexes past the bank, which
       reads X in RTL and an arbitrary entry in the netlist.
     - moderate
     - A member with ``ACC`` of ``ACC_PATHS`` or more gets ``B3_OFF``, adds
       nothing to the bank and sets ``STATUS.ACC_REFUSED``, and ``ID[7:0]``
       reports ``ACC_PATHS``. S8 covers the TC count of such a path.
     - accumulators
   * - A path AIS leaves a valid pointer in H1 to H3
     - Holds for the plan. The lane read page I only on SPE words, so an AIS
       slot kept its normal H1, H2 and H3 in row 4. Path AIS is all ones in
       the pointer bytes as well, so a downstream pointer processor would
       find a valid pointer over an all-ones SPE and never declare AIS-P.
     - serious
     - The AIS flags are 768 double-buffered flops in the lane, copied at
       each good ``ing_sof``, and row 4's TOH bytes of an AIS slot are sent as
       ``8'hFF``. The lane now reads page I only at the G1 and N1 words.
     - c2_ais
   * - B old access answers a new request after a ring reset
     - Holds for the plan. A ring read of slot context waits in
       ``port_regs`` behind the lane (up to 32 cycles) and a walk. A minimum
       ``ring_rst_n`` pulse alone clears both handshake ends, but the
       partition keeps the access. The next read gets the old response, or
       its ``reg_req`` meets a busy port and is lost.
     - serious
     - Core-side access tracking is kept out of the ring reset. The old
       access finishes and its result is dropped, and every new request gets
       an error response until then. See S2.
     - ring_reset
   * - C ECO 1 freezes the B3 compensation
     - The compensation byte is a running sum, read at B3 and updated at G1
       and N1. If ECO 1 only skipped the write at N1 for a slot whose
       received IEC is 1110, a byte holding 3C would stay 3C, and the lane
       would keep sending B3 XOR 3C in every later frame with IEC 1110,
       where B3 must leave as received.
     - serious
     - The eco revision writes zero to the slot's compensation byte at that
       N1, so the next frame's B3 leaves exactly as received (specification,
       Revision eco). The base revision does not have ECO 1.
     - eco bench run ``incoming_ais`` (``make eco-bench``), with the byte at
       3C before the incoming AIS; a patch that only skips the write fails it
   * - D queue word overwritten before the engine reads it
     - Does not hold for the specification. In the plan the queue frees words
       in arrival order, but a walk needs words ``g``, ``g+32`` and ``g+64``
       of a run at one step. If the row 2 walk is at group 22 when the row 3
       POH run starts, 30 words are unread and 30 + 96 is within 128, yet
       row 3's word 54 lands at address 22 before the walk has read it, and
       C2 bytes are compared as B3.
     - serious
     - None needed. The shortest legal row has four payload columns, which
       leaves at least 672 cycles from the end of one POH run to the start
       of the next, and a walk lasts at most 380. Every walk has therefore
       read its whole run before the next run is written, whatever the
       order of its reads (the engine reads word ``w`` of third ``k`` at the
       run's first address plus ``32k + w``). Checked by simulation at the
       shortest row with no idle cycle, every slot an STS-1 in TC monitor
       mode with all eight B3 bits in error in every frame, both counters
       updated at every step, a snapshot, and SLOT_STATUS reads timed to
       delay the walk starts (by 5 cycles at most). Every queued word was
       read exactly once by its own walk before its address was written
       again, at most 96 words were unread at any time, the last read of a
       run came at most 257 cycles after the run ended, and no address was
       written sooner than 484 cycles after its read. Counts, REI-P and
       egress matched the reference model. The check and the engine's own
       queue assertion both fail when a walk start is held back 700 cycles.
     - review case ``port_frames_tb`` (queue_span)
   * - E malformed row 1 followed by false B3 errors on every slot
     - Does not hold for the specification. In the plan a 95-word J1 run
       drops only row 1's overhead work, so the row 2 walk compares the B3
       bytes with the parity left from the frame before. That gives about
       four false errors per STS-1 slot in the counters, G1 and the IEC, and
       group 95, which never restarted its partial, fails again in the next
       frame. The plan skips a compare only after reset.
     - moderate
     - None needed. The frame is discarded from the first word after the
       short run until the next ``ing_sof``, so rows 2 to 9 queue nothing
       and start no walk. The compare of the first good frame after any
       discarded frame, a missing ``ing_sof`` included, is skipped for the
       whole port (nothing counted, REI-P 0, IEC ``1001``). That frame's J1
       column restarts every group, group 95 included, so the next compare
       covers one whole SPE. Checked by simulation with all 768 slots as
       STS-1 heads, a 95-word J1 run in row 1 and later a frame without
       ``ing_sof``, each followed by good frames, and B3 errors sent on seven
       slots of groups 0, 37 and 95 in the second good frame after each. No
       slot counted an error that was not sent, REI-P, IEC and TC counts
       followed the errors sent, and egress and registers matched the
       reference model. With the skip forced off, all 768 slots counted
       false errors, about 6,200 in the two frames, or four per slot and
       frame as the case says.
     - review case ``port_frames_tb`` (row1_discard)
   * - S1 counter updates at one position per cycle
     - The counter macros are single-port, so each update is a read and a
       write. A row 2 walk over 768 STS-1 slots, all in B3 error, gives each
       counter macro 256 updates (512 accesses) in about 276 cycles, which
       the counters cannot take without back-pressure. If the walk stalls
       instead, it lasts up to 20 + 512 + 96 = 628 cycles, longer than the
       480 cycles between POH runs at the stated shortest row of 576 words.
       The row 9 walk then overlaps the next row 1 POH run, and the bound of
       one run in the queue is lost.
     - serious
     - A counter word holds the counts of two neighbouring positions, so
       one read and one write serve two walk steps and the counters take one
       set of increments a cycle. The snapshot swaps a live and a snapshot
       bank and clears the new live bank in free cycles. Walks stay at one
       position a cycle (at most 380 cycles), and the shortest legal row was
       raised to four payload columns (768 words, 672 cycles between runs),
       which leaves room for a walk of twice that rate.
     - sts1 at the shortest row with every slot in error, frames
   * - S2 writes taken before a ring reset
     - A ring write to ``CONFIG`` is taken and waits in ``port_regs`` for the
       end of a walk. ``ring_rst_n`` is pulsed alone. The core finishes the
       write and drops the result, and the cleared ring side sends nothing,
       so the write lands without being acknowledged or refused. The
       specification says that never happens, and says that both resets
       together act as ``rst_n`` alone, which would answer a request that the
       cleared ring side no longer holds.
     - moderate
     - A request taken before a ring reset gets no response, and a write
       among them can still land once. Both resets together act as ``rst_n``
       on the core and as ``ring_rst_n`` on the ring side.
     - ring_reset (a write in each ring cycle of a transfer, then a
       read-back)
   * - S3 invalid words while the partition clock is gated
     - After the last valid word has left, the gate closes with an invalid
       word in the egress register. The upstream keeps driving invalid words
       with changing data, which are never captured, so ``egr_data`` is no
       longer ``ing_data`` six cycles earlier. The specification and the
       interface say that invalid words pass through unchanged, so a bench
       that compares every egress field fails the idle run.
     - moderate
     - Only valid words are carried. ``egr_valid`` is 0 in every other cycle,
       and the other egress fields are undefined while it is 0.
     - idle
   * - S4 ring reset on an idle top
     - With the plan's toggle handshake, after an odd number of transfers both toggles are 1 and the core side
       of ``ring_slave`` is gated. ``ring_rst_n`` alone clears the ring-side
       toggle, but the core end behind the closed gate gets no reset edge if
       its enable has only the synchronized ``rst_n``. The synchronized
       toggle (0) then differs from the core copy (1), which wakes the gate
       and runs a transfer that the master never sent, as in R3.
     - moderate
     - The enable of the core side of ``ring_slave`` also includes the core
       copy of ``ring_rst_n``. The term is kept with the four-phase handshake
       (C2), under which the idle case no longer fails.
     - ring_reset (ring reset alone on an idle top after odd and even
       transfer counts)
   * - S5 AIS flags at the frame boundary
     - With back-to-back words the ``ing_sof`` word is found good at stage 2
       while the last payload words of the old frame are at stages 3 and 4.
       If the copy lands before they reach the insert selection, the last
       word of the old frame (slots 760 to 767) takes the new AIS state. The
       specification also does not say that the flags are reset, and the
       first good frame after reset copies flags that nothing has written.
     - minor
     - The copy applies from the ``ing_sof`` word on, words of the old frame
       keep the old flags, and ``rst_n`` clears both sets.
     - c2_ais (AIS on and off with back-to-back words), four-state Icarus
       run
   * - S6 part of an STS-Nc path in AIS
     - The row 3 walk writes the next flag of an STS-Nc head and the row 4
       walk those of its members. If the frame is discarded between the row 3
       and row 4 POH runs, or an early ``ing_sof`` follows the row 4 POH run
       at once, the next good frame takes the head's new state with the
       members' old one, and for one frame only part of the path carries AIS.
     - minor
     - At an ``ing_sof`` the lane copies the flags only if the row 4 walk of
       the frame before has completed. Otherwise it keeps the active flags
       for one more frame.
     - c2_ais with an STS-12c path, frames
   * - S7 configuration written between the row 1 and row 2 walks
     - Slot 0 is written from off to STS-1 after the row 1 walk of a frame
       and before its row 2 walk. The row 1 walk formed no BIP-8 for slot 0,
       so the row 2 walk compares the received B3 with a stale value, counts
       false violations, sends them as REI-P and adds TC errors.
       Re-provisioning a live STS-12c member by member does the same with a
       partly filled accumulator entry.
     - minor
     - Any CONFIG write that lands after the start of a frame's row 1 walk
       makes that frame's row 2 walk skip the compare for the whole port.
     - concatenation (re-provisioning a live STS-12c under clean traffic)
   * - S8 TC count of a path with ``B3_OFF``
     - A refused STS-Nc path in TC monitor mode has no B3 compare, so its
       violation count is undefined. If it reads 0 while the TC source sends
       IEC 0011, the sink adds 3 TC errors in every frame that do not exist.
     - minor
     - A path with ``B3_OFF`` is treated in every frame as a skipped compare.
     - accumulators (refused path in TC monitor mode)
   * - S9 compensation after a frame discarded before row 2
     - A slot has ``C = 8'h10`` from G1 insertion. Frame 7 is discarded in
       row 1, so its B3, G1 and N1 pass unchanged and ``C`` stays ``8'h10``.
       Frame 8 is good, and its B3, which already matches SPE 7 as sent, goes
       out XOR ``8'h10``. Every monitor downstream counts one false
       violation.
     - minor
     - After a frame discarded before its row 2 POH run, the next good frame
       sends its B3 bytes unchanged and writes zero into ``C`` at each of
       them, ahead of its own G1 and N1 updates.
     - frames (discard in row 1 with G1 insertion on, egress B3 recomputed by
       the bench)
   * - S10 originated N1 after a frame with no row 9 walk
     - The row 9 walk of frame n-1 prepares N1 for frame n. Frame n is
       discarded in row 3, so its own row 9 walk never runs, and frame n+1
       sends the bits prepared for frame n. The transmit frame number has
       advanced twice by then, so a bench that follows the stated rule
       expects the bits of the later number.
     - minor
     - The frame after a frame with no row 9 walk sends the N1 prepared for
       that frame, one transmit frame behind, with the IEC of its own row 2
       walk. The far end sees one errored multiframe at most.
     - traces_tandem (a discarded frame inside the multiframe)
   * - S11 queue at the next ``ing_sof``
     - A row 2 POH run of 96 words is followed at once by a TOH word with
       ``ing_sof``. The frame is discarded for having no payload and a new
       one starts, while the row 2 walk has just started and holds 96 queue
       entries. The rule that the queue is empty again by the next
       ``ing_sof`` does not hold.
     - minor
     - Entries of a discarded frame with no walk on them are dropped at once,
       and a running walk keeps its entries until it completes.
     - frames (queue occupancy assertions)
   * - C1 partial read-modify-write bypass dropped
     - The plan gives the partials a same-group bypass. Without it, a word
       whose group is still being updated in stage 4 or written in stage 5
       reads the old word, as a one-word POH run followed at once by payload
       would (both are group 0, one cycle apart). Such a word breaks a frame
       rule and updates nothing, and within a good frame a group comes back
       only after 96 valid words, so the case never reaches the partials or
       the compensation word.
     - minor
     - No bypass (about 600 cells saved, not measured). Four assertions in
       ``b3_parity`` fire if a read meets an update or a write of its own
       group. Checked by reading ``lane_frame_check``, ``lane_path`` and
       ``b3_parity``: only live words read or update, the group restarts at
       every run, and the word that breaks a rule is not live. Checked by
       simulation with random short, long, doubled and misplaced runs sent
       back to back (two seeds of about 400 frames, of which about 260 were
       discarded): all 2.5 million partial and 145,000 compensation reads
       equalled what a bypass would give, the closest two updates of one
       group were 96 cycles apart, and the 58 words that would have met
       their group in flight were not live. The hazard bench trips only the
       first assertion, so each of the four is now tripped on its own.
     - lane unit test (hazard bench), frames, review cases
       ``lane_runs_tb`` (which fails with the frame checks forced off) and
       ``b3_assert_tb``
   * - C2 ring crossing by a four-phase handshake
     - This replaces the plan's toggle handshake, in which a reset of one end
       sets its toggle back to 0 while the other end holds 1, which reads as
       a new transfer. With levels, a reset only returns ``request`` or
       ``acknowledge`` to 0. The case left is a request that the ring side
       takes while the core side is not ready. It would wait for ever,
       because ``ready`` rises only once ``request`` is low. That needs a
       ring reset shorter than 3 ring cycles, after which the ring side
       still sees the old ``ready``, or a core reset that the ring side never
       samples.
     - serious
     - Four-phase ``request`` and ``acknowledge`` levels, each through a
       two-flop synchronizer, with held data. The core side becomes ready
       only once ``request`` is low, and the minimum reset lengths rule out
       both cases above. Checked by simulation: each reset alone and both
       together at their minimum lengths, started at every half core cycle
       from the request until at least 30 ns after the answer, on a top
       register, a partition register and a trace word, at eight ring clock
       phases and once in four-state (13,851 resets). No write ran twice.
       Under ``rst_n`` alone no write was lost, and none was answered ok
       once the ring side had seen the reset. A refused write left no trace,
       and the write sent in the first cycle after each reset was answered.
       The slave was free again one ring cycle after each answer, within the
       three cycles of the interface description. With ``rst_n`` hidden
       from the ring side the slave hangs, and the review case fails.
       Checked only by reading: late synchronizer resolution, the held data
       against the one-period bound of the constraints, and scan.
     - ring_reset, top unit test, review case ``ring_phase_tb``
   * - C3 trace writes gathered into a line register
     - The trace macro has no write mask, so a 32-bit ring write rewrites the
       whole 256-bit line. Merging the word into each macro's read data
       needed a merge multiplexer on every macro (about 3,700 cells) and two
       consecutive free cycles, which a walk that requests every other cycle
       never leaves.
     - minor
     - A write reads the line's eight words into one line register in free
       cycles and writes it back later. A compare before the write-back sees
       the old line. Checked by reading ``trace_compare`` and
       ``top_trace_channel``: ring reads and the write-back use only cycles
       in which no compare reads that macro, the capture cycle selects the
       ring's word because its macro had no compare the cycle before, and
       only one ring access runs at a time, so the shared line register and
       write data are never claimed twice. In reset the walk writes address
       0 in every cycle, so the unknown line of the first cycle is
       overwritten with zeros. Checked by simulation in the trace compare
       unit test (ring reads and writes among random compares on four
       positions, behind alternating and walk-shaped requests, and held off
       by a port that requests in every cycle) and in ring_reset, where half
       of the writes hit by a reset are trace words, read back afterwards.
       The cell figure was not checked.
     - traces_tandem, ring_reset, top unit test
   * - C4 alarm flops placed in the trace region
     - The plan fixes the alarm flops in the south margin beside their pins.
       There the clock tree reached them 270 ps after the mean of the top's
       flops, which the port-register skew of the sign-off does not allow.
     - minor
     - The flops are placed freely and stand in the trace region. On the
       routed top of ``runs/top-route-5`` they stood 333 to 356 um above their
       pins and were clocked 45 to 71 ps after the register nearest the mean
       arrival, so ``alm_tc[3]`` missed the 375 ps budget by 6.4 ps and the
       alarm registers broke the port skew limit (67.4 ps against 47.1 ps).
       Met on ``runs/top-route-7``, where the flops still stand 335 to 360
       um above their pins. The top's own tree clocks them with the rest of
       the free group, 4.6 to 12.8 ps after the mean arrival of the top's
       registers at SS (630.7 ps), 4.7 to 12.2 ps at TT and 4.5 to 11.9 ps at
       FF, well inside the 47.05 ps port skew limit. The port skew check of
       that run passes with 28.9 ps at worst, on a ``trace_compare``
       register. The repair at global route of that run put repeaters on the
       alarm nets, and every alarm output meets its budget. At SS
       ``alm_path[2]`` is the worst with 67.3 ps in hand (389.3 ps from QN to
       the pin through an inverter and six buffers), and ``alm_tc[3]`` has
       210.0 ps. TT and FF keep at least 136.4 and 177.2 ps, output hold keeps
       at least 191.5 ps (FF), and none of the 11 pins over the slew limit at
       SS lies on an alarm net. The integration notes still list the miss of
       ``runs/top-route-5`` as open. Not checked: the alarm paths of any other
       layout, and flat timing of these paths.
     - top-cts-1 (placement and tree only), sign-off of ``runs/top-route-5``
       and ``runs/top-route-7`` (output setup and hold and port skew at SS,
       TT and FF), and OpenSTA on the final database and parasitics of
       ``runs/top-route-7`` at SS and FF (clock arrival of every alarm flop,
       paths to ``alm_path[2]``, ``alm_tc[0]`` and ``alm_tc[3]``)
   * - C5 one registered copy of the core reset per unit, compare channel and
       defect entry
     - Every copy in ``defect_summary`` loads ``core_rst_n`` on the free clock,
       so synthesis merges its 33 copies into one, as it merges any two equal
       registers of a module. The flow's netlist of the present RTL keeps 7 of
       the 39 copies, and the one left in ``defect_summary`` resets 369 flops,
       against the 17 at most that the specification states. Before the change
       the synchronizer reset 408 flops, so the worst reset net barely shrinks.
       The copies of ``ring_slave``, ``trace_compare`` and the four channels
       survive only because each stands in a module of its own.
     - moderate
     - Each copy's ``always_ff`` gets ``(* keep *)``, so that synthesis keeps
       its register. With the attribute on the two copy processes of
       ``defect_summary``, the same synthesis keeps all 39 copies and none
       resets more than 17 flops. Nothing else found. Worked through: the
       partitions' flops enter and leave reset at the third core edge after
       ``rst_n`` falls or rises and the top's at the fourth, and a reset of 24
       core cycles gives every top flop, the gated ones included, 24 reset
       edges. In the one cycle in which the partitions are in reset and the top
       is not, a ``reg_req`` that the top issues meets a port in reset and the
       access is cleared at the next edge without an acknowledge, and an
       acknowledge can come only from an answer given before the partitions'
       reset edge, as before. Trace requests and defect counts come only from
       walks, which start hundreds of cycles after a partition's initialization
       walk. The earliest report of all, a missing ``ing_sof`` after ``fsync``
       in two consecutive cycles, reaches the top's report register two edges
       after the top has left reset. Ring accesses are refused until the top's
       walk has ended, so no port sees the extra cycle. All copies load on the
       same free edges, so the wake term of ``trace_compare``'s own copy holds
       the gate open for every reset edge of the channels. In shift the copies
       are scan flops on the free net and join the free group of their chain
       (see C7).
     - review case ``reset_copies`` (fails on the present RTL, passes with the
       attribute), ``ring_phase_tb`` on the changed ``ring_slave``
   * - C6 edge strips for the lane port buffers
     - The physical description says that the buffer and wire in the strip use
       about half of the 30 ps that the lane budgets leave the top. Timed at SS
       against the partition alone, with its Liberty views of
       ``runs/port-route-4`` and 4.3 um of wire, the LVT BUFx2 that the flow
       inserts takes 23.3 to 23.7 ps on ``ing_valid``, ``ing_sof`` and
       ``ing_data[0]``, and 14.5 to 16.4 ps on the ``egr`` pins. An RVT BUFx2,
       the driving cell of the constraints, takes 30.9 ps on the ingress side,
       0.9 ps over.
     - minor
     - The description gives the ingress and egress figures, and the lane
       buffers keep an LVT or SLVT master through repair. Nothing else found.
       Worked through: the die is 230.742 x 878.850 um (202,788 um2 against the
       206,000 um2 goal). Lane pins stand 0.864 um apart, at most one to a
       strip row, and a strip row of 3.24 um between its end caps takes nine
       BUFx2 with the placement padding. All 544 lane buffers of the global
       stage stand in the strips, at most 4.3 um from their partition pin, and
       every strip rail reaches an M5 strap inside its strip. At FF the buffer
       adds 10.4 to 10.6 ps of hold slack at the ingress pins and 6.9 to 7.3 ps
       at the egress pins. The eight blockages cover exactly the gaps between
       two trace macros of a column, and the six system pins in the gap between
       rows 0 and 1 get their buffers and the ``fsync`` and ``sec_tick`` flops
       33 to 35 um away, beyond the blockage. That wire costs some tens of
       picoseconds at SS, where the stage from the pin has several hundred to
       spare (an estimate, not timed). The IR drop was not analysed again.
     - OpenSTA on the partition's WC and BC views against the partition alone,
       and the top's floorplan to global stages built from the change
   * - C7 core chains through ``u_port0`` to ``u_port3`` in RTL order, then the
       top's own flops
     - None found.
     - none
     - Worked through: in the chains of the global stage, built on the netlist
       from before C5, each core chain leaves ``u_port3`` through a DLLx1 on
       the free net, passes the free flops and then one or two gated groups,
       each behind a latch on the launching net, 21 latches in all (29 before).
       No top flop launches into a partition any more, which removes the hop
       that needed a latch ahead of ``u_port2``. The new direct link from
       ``u_port1`` to ``u_port2`` holds in shift at FF. In the partition's BC
       view the clock-to-``scan_out`` delay of a chain, less 5% of early
       derate, exceeds the ``scan_in`` hold of the same chain by at least 87 ps
       after the 8 ps uncertainty (chain 4), which covers the 60 ps by which
       the partitions' clock arrivals differ at FF on ``runs/top-route-5``. The
       exit latch after ``u_port3`` works as the one after ``u_port1`` did. The
       partition pins keep the RTL's connections, and the ``scan_out`` ports,
       which now differ from the RTL, are listed as inserted.
     - chain order read back from the global stage's database. Not run: the
       shift simulation of the new chains and shift hold on a built top.
   * - C8 top clock trunk, with far and near branches balanced to the
       partitions' views
     - The far branches (``u_port0`` and ``u_port3``) are a wire across the
       near partition and a buffer beside the pin, and the near ones carry a
       stage and five trims, so they cannot match at both corners. On the
       routed top of ``runs/top-route-7`` the crossing wire alone takes 41.5
       and 51.8 ps at SS and 40.5 and 51.0 ps at FF. From the fork to the pin
       (early path) a near branch takes 132.4 ps at SS and 87.9 ps at FF, the
       far ones 131.4 and 125.2 ps at SS but 92.6 and 94.9 ps at FF. In late
       arrival the far pins come 1.5 to 8.2 ps before the near ones at SS
       (336.1 and 338.8 ps against 340.3 and 344.3 ps) and 2.7 to 10.4 ps after
       them at FF (229.8 and 234.9 ps against 224.5 and 227.1 ps). The wake
       input ``ing<q>_valid`` is timed against the clock pin (81.0 ps of setup
       in the WC view) with its budget counted from the top's mean, so it needs
       the pin late enough at SS. The lane inputs (162.9 ps of hold in the BC
       view, a hold budget of 0 ps) need it early enough at FF. For ``u_port3``
       that leaves 12.7 ps of setup at SS and -4.9 ps of hold at FF
       (``ing3_data[3]``). The sign-off misses hold at FF on 24 lane inputs, 23
       of ``u_port3`` and ``ing0_data[3]`` of ``u_port0`` (-1.8 ps), while the
       lanes of the near partitions pass by 1.2 and 3.9 ps. Every recorded
       flavour of the ``u_port3`` branch fails one of the two: as built it gave
       -6.7 ps of setup and +0.1 ps of hold, in the final form +12.7 and -4.9
       ps, and with an RVT end buffer +18.2 and -7.5 ps (the flow's own
       timing). The ECO steps a far branch on the wake input's slack alone, and
       the hold swaps after it cannot mend the lanes, because the port buffer
       of ``ing3_data[3]`` is already an RVT BUFx2.

       The balance target is the mean of the four clock tree path values of the
       partition's view, 340.3 ps at SS and 235.7 ps at FF in the views of
       ``runs/port-route-7``. Timed alone on its sign-off database and
       parasitics with the pin slew that the top delivers (12 to 21 ps at SS, 8
       to 14 ps at FF), the partition's registers have a mean late arrival of
       321.9 to 324.0 ps at SS and 217.5 to 218.5 ps at FF, which is 16 to 18
       ps below that target. The clock tree stage assumes 6 ps at most, and
       even at the 40 ps of slew that the physical description cites the gap is
       11.6 and 13.1 ps. The top's registers have a mean late arrival of 668.0
       ps at SS and 435.6 ps at FF. With the view's figure the partitions'
       registers read +8.4 to +16.6 ps from that mean at SS and +24.6 to +35.0
       ps at FF, so ``u_port3`` is 5.0 ps over the 30 ps limit of the flat
       clock check. With the partition's own arrival they read -7.9 to -1.8 ps
       at SS and +6.4 to +17.8 ps at FF, which passes.
     - serious
     - Open. The wake inputs pass at both corners, with 15.4, 11.4, 15.2 and
       12.7 ps of setup at SS and 7.7, 14.6, 11.9 and 2.8 ps of hold at FF for
       ``u_port0`` to ``u_port3``. The lane inputs keep at least 229 ps of
       setup at SS, so the hold that the far lanes lack at FF can come from
       delay on those lane nets rather than from the clock branch. That needs
       new cells and the router. The balance needs the partition's mean
       register arrival written with its views in place of the mean of the four
       values. The flat clock check, once its SPEF reading was corrected, reads
       -8.1 to -2.1 ps at SS and +6.3 to +17.8 ps at FF on the same layouts,
       within the 30 ps limit and close to the figures here. The flat figures
       recorded before that fix (+12.3 to +18.3 ps at SS, +19.1 to +30.5 ps at
       FF) were timed without wires. Found to
       match the layout: 15 stages of 20.4 to 21.1 ps ahead of the top's tap at
       SS, and legs of three steps. Found not to match: the physical
       description (top level, Clock tree) still gives one extra stage on a
       near branch, a crossing of about 15 ps, branches 6 ps apart at SS and 1
       ps at FF, views of 333.0 and 227.7 ps, and a table with no end or trim
       buffer in which every buffer but the BUFx24 is SLVT. The layout has a
       stage and five trims on each near branch, LVT branch buffers on both far
       branches, and an RVT end buffer on ``u_port0`` and an LVT one on
       ``u_port3``. The same description's floorplan puts the alarm flops in
       the south margin (see C4). The integration notes (Clocks) give the views
       of ``runs/port-route-4`` and not the 340.3 and 235.7 ps that the top was
       balanced to, and a spread of the top's registers of 79.7 ps at FF, where
       the sign-off reads 49.4 ps. Not checked: TT and the shift mode, the ring clock's tree, the trace macros' tree,
       the clock slew of 61.2 ps at TT on one ``trace_compare`` pin, and the
       estimates inside the clock tree stage (trim count and the 40 ps
       allowance for a crossing).
     - OpenSTA on the final database and parasitics of ``runs/top-route-7`` at
       SS and FF (arrival at each partition clock pin and at every register of
       the top, wake and lane paths of each partition), the partition of
       ``runs/port-route-7`` timed alone at SS and FF, and sign-off of
       ``runs/top-route-7`` in its swaps-only and final forms (slack and clocks
       at SS, TT and FF), and ``make check-flat-clocks`` on the same layouts.
   * - C9 far clock branches along the edge strips
     - The change runs each far branch up the edge strip beside the near
       partition, with three strip buffers, in place of the M7 crossing. On
       the clock tree stage's placement estimates the far pins read 7.4 ps
       ahead of the near ones at WC and 1.8 ps at BC, against 11.4 ps ahead and
       16.6 ps behind with the crossing, so 5.6 ps of difference between the
       corners stays in the direction of C8. The far branch has a BUFx24,
       four BUFx12 and 166 um of wire, and the near one a BUFx24, its stage
       and five trims with 16 um of wire. Untrimmed the far pins read 96.2 and
       66.5 ps late, and a trim takes 20.5 and 13.5 ps, so no count of trims
       removes the rest. The steps are not all within 40 um: the first and
       last are 43.0 to 43.8 um and 42.0 um, because the count comes from the
       straight length and leaves out the jogs into the strip.
     - minor
     - Routed in ``runs/top-route-9``. On its extracted wires ``u_port3``'s
       pin comes 5.3 ps after ``u_port2``'s at WC and 8.1 ps at BC, and
       sign-off's hold at FF went from -12.6 ps on 70 lane inputs to -7.6 ps
       on 25. The lanes of ``u_port3`` still miss, because the window between
       a partition's wake setup at SS and its lane hold at FF is a few
       picoseconds wide and sign-off reads the lane hold 5.8 ps (8.4 ps on
       ``top-route-8``) below the flow's figure (the reference register of the constraints is picked for
       FF alone there; ``runs/top-route-10`` later traced the offset to the
       flow's stages reading their constraints before any wire is known). The step lengths are left as they are, since the
       clock slew at every new buffer input stays at 21.1 ps or less at WC.
       Worked through and sound: the strip buffers stand in the west strip
       rows beside the right partition (y 192.8 to 268.9 um beside
       ``u_port1`` and 613.2 to 690.4 um beside ``u_port2``), no lane port
       buffer moved, every new net has both ends off the partitions so no
       crossing is moved onto it, the routed branches run on M5 in the strip,
       and ``far_branches.tcl`` still finds its buffers.
     - OpenROAD on the clock tree databases of ``top-route-8`` and of the
       change (placement estimates), and the routed ``runs/top-route-9``
       (extraction and sign-off without drc). Not checked: TT, the shift mode
       and the strip room that later repeaters need.

   * - C10 repeaters along the routed wires and the top's tap a stage later
     - The change fails three of its aims on its own final layout. The
       router's pass over the whole top lengthened a net that the stage had
       not cut (``wire19319`` to ``u_port0/scan_in[3]``, 176.9 to 603.5 um,
       30.5 to 100 fF), which then misses setup by 381.2 ps at WC with 1.61
       ns of slew, and sign-off times partition scan inputs in the functional
       mode as well. The branch steps are sized against ``reg_req`` at
       -37.1 ps before the ECO's setup swaps, which later lift it to +71 ps,
       so ``u_port3`` keeps about 30 ps of unneeded pin setup while its lanes
       miss hold by 1.6 ps (three RVT steps cost 8.5 ps of hold). 349 of the
       repeaters' nets still carry more than 50 um below M7, up to 363.8 um,
       and 36 pins stay over the slew limit, the alarm outputs at -178.5 ps.
       The first form's record and a comment claimed that no repeater
       reached the strips (147 and 51 did) and that the first form had no
       pin over the slew limit (43 did).
     - serious
     - Open. Sign-off of ``runs/top-route-11`` agrees: hold -2.2 ps at FF on
       3 lane inputs, setup -382.2 ps at ``u_port0/scan_in[3]``, alarm
       outputs -177.4 ps, 36 slew pins. The record and the comment are
       corrected. Worked through and sound: a branch step moves the pins 2.7
       to 5.2 times as far at WC as at BC; the new stage stands 3.8 um from
       ``clock_top`` and adds 21.2 ps at WC and 12.6 ps at BC with clock
       slew of 13 to 30 ps; the alarm port skew does not move, since launch
       and reference are both behind ``clock_top``; hold at the top's
       registers fed from partition outputs passes at BC, at +0.06 ps at
       worst; no repeater stands over a partition or macro; the SLVT share
       is 23.77% before the swaps.
     - OpenROAD on the change's routed database with its own extraction and
       a replay of the ECO stage, the first form's database, and
       ``top-route-9``'s final layout, at WC and BC. Not checked: TT, SS and
       FF as sign-off defines them, flat timing (estimated only), DRC, IR
       and power.

Checked and found sound in the specification: the compensation arithmetic
and its example, page S and page I never colliding in a context macro, three
accumulator updates to one entry in a cycle, the trace round trip of three
cycles, and the reset lengths in cycles of both clocks. Multiframe alignment
cannot lock falsely, because every TC-APId byte after the first has bit 1
clear and frames 73 to 76 carry a 0 in bit 7 or bit 8, so no run of seven
``11`` frames occurs outside frames 1 to 8.
