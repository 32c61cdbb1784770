hambergite-tcm specification
============================

hambergite-tcm monitors the path and tandem-connection overhead of four
STS-768/STM-256 ports in a 160 Gb/s SONET/SDH cross-connect framer. It sits
between the pointer processors and the time-slot interchange. Each port is a
``tcm_port`` partition that checks B3, C2, G1, J1 and N1 of its 768 STS-1
slots, counts errors, integrates defects, rewrites B3, G1 and N1, and inserts
path AIS. The ``tcm_top`` level holds the expected path and TC traces of all
3,072 slots, the register-ring slave with access into the partitions, and the
defect summary with the alarm outputs.

The core clock is 1.0625 GHz (0.941 ns) at the SS corner (0.63 V, 100 C). The
register ring runs at 200 MHz, asynchronous to the core. The ports and
registers are listed in the interface description (:doc:`interface`), and the
floorplan, clock tree, power grid and timing budgets in the physical
description (:doc:`physical`).

Lane format
-----------

Each port receives one 64-bit word per cycle at most, with ``ing_valid``,
``ing_sof``, ``ing_toh`` and ``ing_poh``. There is no back-pressure. Every SPE
is aligned to the system frame, so J1 of every slot sits in the first column
after the transport overhead.

Slots and groups
~~~~~~~~~~~~~~~~

A word carries eight bytes of eight consecutive slots. Byte lane ``l`` (0 to 7)
is ``ing_data[8l+7:8l]``. The ``n``-th word of a 96-word column is group ``g =
n mod 96`` and carries slots ``8g`` to ``8g+7``, so slot ``s`` is in group ``s
div 8`` on lane ``s mod 8``.

Slot ``s`` lies in third ``k = s div 256`` at position ``p = s mod 256``. The
three slots of an STS-3c share ``p``. Every slot-ordered memory is split into
three macros by ``k`` and addressed by ``p``, so the three thirds are handled in
parallel.

=========  ===============================  ===========================
symbol     meaning                          range
=========  ===============================  ===========================
``s``      slot                             0 to 767
``g``      group, ``s div 8``               0 to 95
``l``      byte lane, ``s mod 8``           0 to 7
``k``      third, ``s div 256``             0 to 2
``p``      position, ``s mod 256``          0 to 255
``w``      context word, ``p div 8``        0 to 31
=========  ===============================  ===========================

Rows and frames
~~~~~~~~~~~~~~~

Only valid words (``ing_valid`` = 1) count. A row is a run of 288 TOH words
(``ing_toh`` = 1), a run of 96 POH words (``ing_poh`` = 1), and then payload
words (both markers 0) in whole columns of 96. ``ing_sof`` marks the first TOH
word of row 1. A frame is nine rows. Invalid words may appear anywhere, in any
number.

A full STS-768 row has 86 payload columns, which is 8,640 words, and a frame is
77,760 words, or 58.5% of the 132,812 cycles of 125 us. The partition never
counts words against these figures. It follows the markers, so shorter rows
are legal down to the shortest legal row below, which lets a testbench run a
76-frame TC multiframe in little time.

The shortest legal row has four payload columns: 288 + 96 + 384 = 768 words.
The reason is the overhead engine. Its walk for a row starts when that row's
POH run ends and takes at most 380 cycles (see `Overhead engine`_). Between
the end of one POH run and the start of the next there are at least 384
payload words and 288 TOH words, so every walk ends before the next POH run
arrives, and the overhead queue holds at most one run of 96 words, within its
128 entries. Two payload columns (480 cycles) would be enough for the walk as
built. We take four (672 cycles) so that a walk could take nearly twice as
long, for example two cycles a position, with no change to the frame rules.

The POH column of a row carries these bytes, one per slot:

===  ======  ==========================================
row  byte    use here
===  ======  ==========================================
1    J1      path trace, taken with the B3 partial
2    B3      BIP-8 check, rewritten with compensation
3    C2      signal label
4    G1      RDI-P check, REI-P and RDI-P insertion
5-8  others  passed unchanged
9    N1      tandem connection, rewritten per TC mode
===  ======  ==========================================

Row 4's TOH run holds the pointer bytes H1, H2 and H3 of every slot, in its
first, second and third 96-word column.

Frame checks
~~~~~~~~~~~~

After reset the partition is out of frame until an ``ing_sof`` on the first
word of a TOH run. A frame
is good from its ``ing_sof`` until one of these is seen:

- a TOH run of other than 288 words, or a POH run of other than 96 words;
- a POH run that does not follow a TOH run, or payload words that do not
  follow a POH run;
- payload that is not a whole number of columns, or fewer than four columns;
- a tenth TOH run with no ``ing_sof`` (missing ``ing_sof``);
- ``ing_sof`` on any word other than the first word of a TOH run, or
  ``ing_sof`` before row 9 has ended (early ``ing_sof``);
- ``ing_toh`` and ``ing_poh`` both set.

The checks count TOH runs from the last ``ing_sof``, in frame or not, and the
count wraps after row 9. A TOH run that follows row 9 with no ``ing_sof`` on
its first word is a tenth TOH run; in a good frame it is the missing
``ing_sof`` above.

Every frame that passes the port counts once for the transmit frame number
(see `TC source`_), good or discarded, whatever the frame before it held: a
frame with its ``ing_sof`` at that ``ing_sof``, and a frame that arrives
without it when its row 2 starts. For this count rows are told by their
content, in frame or not. An ``ing_sof`` on the first word of a TOH run
starts row 1. Any other row starts at a TOH word that follows at least one
column (96 words) of payload words, which in turn follow at least one column
of TOH words since the row before it started; the words need not be in one
run, and POH words and words with both markers count for neither. A row that
starts after row 9 without ``ing_sof`` is row 1 of a frame that arrived
without its ``ing_sof``, and that frame counts when its row 2 starts without
an ``ing_sof`` either. Runs of the wrong length or order and stray markers (a
POH or payload word with ``ing_toh``, a TOH or payload word with
``ing_poh``, a word with both markers) leave this count of rows right, and a
frame with stray markers counts once however many there are, as does the
frame after it, as long as each row holds a column of TOH words and then a
column of payload words. A stray ``ing_toh`` on a payload word after the
row's first payload column starts the next row at that word, and the TOH run
of that row then belongs to it. A frame that the next ``ing_sof`` cuts short
before its row 2 does not count.

Each is found on the first word that breaks the rule (for a short run, the
first word after it). That word belongs to the discarded frame: it is
forwarded unchanged and updates nothing. Where that word is an ``ing_sof`` on
the first word of a TOH run, the new frame starts at it, as for an early
``ing_sof``. The frame is then discarded until the
next ``ing_sof``.
An early ``ing_sof`` that starts a TOH run discards the old frame and starts a
new one at that word. In a discarded frame the lane forwards every word
unchanged, with no rewrite and no AIS, and writes no partial, page S or queue
entry, and the engine starts no walk for a POH run that ends after the
discard. A walk is owed from the end of its POH run, so a walk that is waiting
or already running when the frame is discarded completes, with the skip flag
and transmit frame number of the moment its run ended. When an early ``ing_sof`` starts a new frame while
a row 1 or row 2 walk of the old frame is still running, the new frame's J1
column can overwrite page S before the walk has read it, so the counts and
REI-P of that walk are not defined; the counts of later frames are. The first
B3 compare after a discarded frame is
skipped (see `B3 check`_), because the partials no longer cover a whole SPE.

Each discarded frame counts one malformed-frame event: the sticky bit
``STATUS.FRAME_ERR``, the count ``FRAME_EVENTS.MALFORMED`` and one pulse on
``dfc_frame``. Queue entries written in a discarded frame with no walk
started on them are dropped at once. A walk that is already running keeps its
entries until it completes.

The system frame pulse ``fsync`` checks that frames keep coming. When two
``fsync`` pulses arrive with no ``ing_sof`` between them, the partition counts
a missing-frame event (``STATUS.FRAME_MISSING``, ``FRAME_EVENTS.MISSING`` and a
pulse on ``dfc_frame``). The first ``fsync`` after reset only arms the check.
Every valid word with ``ing_sof`` set counts for this check, whether or not it
starts a good frame. An ``ing_sof`` word in the same cycle as ``fsync`` at the
partition counts as arriving before the pulse.

Lane path
---------

The lane is a fixed six-stage pipeline, so a word driven on ``ing_*`` in cycle
``n`` appears on ``egr_*`` in cycle ``n+6``, for every slot, path type,
configuration and frame state. Markers travel with the data. The egress
stream is the ingress stream six cycles later except for the bytes rewritten
below, but only valid words are carried. While ``egr_valid`` is 0 the other
egress fields are undefined, because a partition with its clock gated holds
its egress register.

=====  ===========================================================
stage  work
=====  ===========================================================
1      ingress register
2      row and group tracking, frame checks, read addresses
3      macro access (partials, compensation, page I)
4      partial XOR, B3 compensation, insert selection
5      insert multiplexers, compensation, page S and queue writes
6      egress register
=====  ===========================================================

Rewrites
~~~~~~~~

Rewrites apply only to valid words of a good frame, and only once the
initialization walk is done. For each byte of slot ``s``, in this order:

1. If slot ``s`` has AIS active, every SPE byte (POH and payload, rows 1 to 9)
   and every byte of row 4's TOH run (H1, H2 and H3) is sent as ``8'hFF``.
   Nothing else is changed for that slot, and the compensation of a path
   head is not updated.
2. Row 2 POH is sent as the received byte XOR the slot's compensation. This
   byte is B3 only for a path head, and the compensation of any other slot is
   zero once the lane has seen it as no head (see `Compensation`_).
3. Row 4 POH (G1), where page I has ``g1_ins`` set, is sent as
   ``{g1_rei[3:0], g1_rdi, G1[2:0]}``, keeping the received bits 6 to 8.
4. Row 9 POH (N1), where page I has ``n1_ins`` set, is sent as ``n1_out``.

Bit 1 of an overhead byte in ITU-T numbering is bit 7 here.

AIS is set and cleared on frame boundaries. The engine writes the next AIS
state of every slot of a path in its row 4 walk into a set of 768 flags. At
each ``ing_sof`` that starts a good frame, the lane copies all of them to the
active flags, unless a row 4 walk is still running, in which case the copy
waits for the next good frame's ``ing_sof``. So the slots of an STS-Nc path
always change together. The copy applies from the ``ing_sof`` word on, and
words of the previous frame still in the pipeline keep the old flags.
``rst_n`` clears the active flags, and the initialization walk that follows
clears the next flags before any frame can copy them.

Compensation
~~~~~~~~~~~~

B3 of frame ``n+1`` covers SPE ``n``, which includes the B3, G1 and N1 bytes
of frame ``n``. To keep upstream errors visible downstream, the lane sends the
received B3 XOR the compensation ``C`` of the slot. ``C`` lives in the
compensation macro (one word of eight bytes per group) and changes only at the
slot's G1 and N1 bytes. For a path head the lane XORs the old and new byte into
``C`` at row 4 and at row 9. The B3 rewrite itself needs no update, because the
outgoing B3 of frame ``n`` already differs from the received one by the ``C``
that the outgoing B3 of frame ``n+1`` carries forward.

Example: a slot has ``C = 8'h00``. In frame 5 the lane rewrites G1 from
``8'h00`` to ``8'h10``, so ``C`` becomes ``8'h10``. In frame 6 a received B3 of
``8'h3C`` is sent as ``8'h2C``, and an upstream error in SPE 5 still shows as a
bad bit downstream. Any starting value of ``C`` is consistent from the second
frame on, so only the first outgoing B3 after reset depends on the initial
value, which the initialization walk sets to zero.

Only a path head carries a B3. The row 2 walk marks in page I whether each
slot is a path head under the configuration that it reads, and at the G1 and
N1 bytes of a slot that is not, the lane writes zero into ``C`` instead, with or
without AIS, and also when an N1 prepared for the old layout is still
inserted. This covers every way in which a slot stops carrying the B3 of a
path, whether it becomes an STS-3c member (third 1 or 2) or an STS-Nc member,
loses HEAD to another member of its STS-Nc, or is set to type off. In the first
frame whose row 2 walk sees the slot as no head, its row 2 byte still leaves
XOR the old ``C``, and from the next frame on the byte passes unchanged. A slot
of type off therefore sends its row 2 byte unchanged, except in that one frame
after it stopped being a path head. The B3 bytes of a path in the two frames after a
slot joined or left it cover SPEs that the lane rewrote partly under the old
layout, so they can show errors downstream. From the third frame on the path's
B3 shows only the errors that arrived.

Example: slot 391 is an STS-1 head with G1 insertion in terminate mode and
holds ``C = 8'h50`` after frame 2. Between frames 2 and 3, slots 135, 391 and
647 are configured as an STS-3c. In frame 3 slot 391 still sends its row 2 byte
XOR ``8'h50`` and its N1 as ``8'h00``, but its G1 and N1 bytes write zero into
``C``. From frame 4 on its row 2 byte, now STS-3c payload, passes unchanged,
and from frame 5 on the B3 of slot 135 shows downstream only the errors that
arrived.

A frame that is discarded before any of its B3 bytes has been sent, including
one that breaks on the first word of its row 2 POH run, sends its B3 unchanged, so
the old compensation no longer applies. The next good frame therefore sends
its B3 bytes unchanged and writes zero into ``C`` at each of them, ahead of its
own G1 and N1 updates. The same holds for the first good frame after reset.
A frame discarded inside its row 2 POH run keeps ``C``, so the slots after the
break show one errored B3 downstream. A path head with AIS active keeps its ``C`` in
that frame.

B3 parity
---------

Partials
~~~~~~~~

The partials macro holds, for each group, the running BIP-8 of each of its
eight slots over the received bytes of the current SPE. Every valid POH and
payload word of a good frame is XORed into its group's word (read in stage 3,
XOR in stage 4, write in stage 5). The frame checks stop every partial and
compensation update from the first word that breaks a rule, and within a good
frame a group comes back only after 96 valid words, so no read-modify-write
meets a write of its own group still in the pipeline. There is therefore no
same-group bypass, and the RTL asserts that the case never arises.

At the J1 word (row 1 POH) the partial read back is the BIP-8 of the previous
SPE. The lane writes it with the J1 bytes into page S, and the partial restarts
from the J1 bytes.

Merge and accumulators
~~~~~~~~~~~~~~~~~~~~~~

The row 1 walk of the engine (see `Overhead engine`_) reads page S of the
three thirds at each position ``p`` and forms the BIP-8 of each path:

- an STS-1 path uses its own partial;
- an STS-3c path (its three slots at ``p``, head in third 0) uses the XOR of
  the three partials;
- an STS-Nc path (N of 12 or more) uses an accumulator: each member slot's
  partial is XORed into entry ``acc`` of the accumulator bank.

The bank has ``ACC_PATHS`` entries of eight bits (24 here; the parameter allows
24 to 96). It is cleared at the start of each row 1 walk, and a clear and
additions in the same cycle leave the additions. One walk step can
update up to three entries, or the same entry three times, in one cycle. A
fully concatenated port (an STS-768c) updates entry 0 on every step. A port
therefore carries at most 24 paths of STS-12c and above. The bank was set at
the smallest size allowed because the first synthesis counted about 55,000
cells a partition with 48 entries, against the 24,000 estimated.

A slot configured as an STS-Nc member with ``acc`` of ``ACC_PATHS`` or more is
stored with ``B3_OFF`` set and answered without error (see `Configuration`_).
It adds nothing to the bank, and its path gets no B3 check. The sticky bit
``STATUS.ACC_REFUSED`` is set. Such a path is treated in every frame as a
skipped compare (see `B3 check`_).

B3 check
~~~~~~~~

In the row 2 walk the engine compares, for each path head, the path's BIP-8
with the received B3 byte from the queue. The number of differing bits (0 to
8) is the frame's B3 violation count. It adds to the slot's B3 counter, goes
into the outgoing G1 as REI-P when G1 insertion is on, and is kept for the TC
compare of row 9 and the IEC of an originated TC.

The compare is skipped for the whole port in the first good frame after reset,
in the first good frame after a discarded frame, and in a row 2 walk when a
write to any CONFIG word landed after the start of the same frame's row 1 walk,
whether or not it changed the word
(the merge may have used the old configuration). A skipped compare counts
nothing, gives REI-P 0 and adds no TC errors, and an originated TC codes it
as no violations (see `TC source`_).

Overhead engine
---------------

The engine works on whole POH runs. When the POH run of row 1, 2, 3, 4 or 9 of
a good frame ends with 96 words, the engine walks positions 0 to 255 in order,
with the three slots of that position (one per third) side by side, one
position per cycle. Walks run one at a time, in arrival order. A walk is a
pipeline of ten stages plus 256 steps and takes 265 to 271 cycles from the end
of its POH run. It holds for one cycle in every cycle in which the lane claims
a context macro, which happens at most 96 times in a row, so a walk lasts at
most 380 cycles, also when a register access delays its start. The counters
keep up with one update a cycle because a counter word holds two neighbouring
positions (see `Performance counters`_).

Only path heads are processed: an STS-1 slot, the third-0 slot of an STS-3c,
and the STS-Nc member with ``head`` set. For other slots the engine keeps no
path or TC state, and their defects read as zero.

=====  ============================================================
walk   work
=====  ============================================================
row 1  B3 merge and accumulate, J1 trace byte compare, TIM-P
row 2  B3 check, B3 counter, REI-P and RDI-P for G1 insertion, IEC
row 3  C2 acceptance, UNEQ-P, PLM-P, VC-AIS, AIS decision of heads
row 4  RDI-P, next AIS flags of every slot
row 9  TC sink, TC counter, next frame's N1 (TC source)
=====  ============================================================

A POH run ends at the next valid word that is not a POH word. The walk of
that row starts at that word if the run had exactly 96 words and that word
keeps the frame good. A run of 97 words, or one followed at once by a TOH word
(a row with no payload), starts no walk.

A configuration change takes effect at the next walk that updates the field
concerned: row 1 for TIM_EN, row 2 for G1_INS and the B3 check, row 3 for
C2_EXP and the AIS decision, row 4 for RDI-P and the AIS flags, and row 9 for
the TC fields. A slot that stops being a path head loses each defect at the
walk that owns it, so the defect counts follow within one frame. Each walk
updates the defects of the slots it visits, and reports every change to
the top on ``dfc_*`` (see the interface description). Each walk writes only
its own status bits: row 1 TIM_P, row 3 VC_AIS, UNEQ_P, PLM_P and the accepted
C2, row 4 RDI_P, and row 9 the TC bits (5 to 12 of SLOT_STATUS). A walk that
visits a slot that is not a path head clears its bits and returns its state of
that slot to the reset value. The row 9 walk does the same for the TC state of
a head in TC mode off or originate.

Consecutive frames, in the rules below, are the frames in which the walk of
that row visited the slot. A discarded frame without that walk neither counts
nor breaks a run. The TC multiframe is different, because the far end numbers
every frame: it keeps step with the frames (see `TC sink`_).

Path defects
~~~~~~~~~~~~

=======  ===========================================================
defect   rule
=======  ===========================================================
C2       a received value becomes the accepted C2 when it has been
         received in 5 consecutive frames
VC-AIS   accepted C2 is ``8'hFF`` (AIS-P in the slot status)
UNEQ-P   accepted C2 is ``8'h00``
PLM-P    accepted C2 is not ``8'h00``, ``8'h01`` or ``8'hFF``, differs
         from the expected C2, and the expected C2 is not ``8'h01``
TIM-P    with ``TIM_EN``: set after 3 consecutive mismatched J1 traces,
         cleared after 3 consecutive matched ones; 0 without ``TIM_EN``
RDI-P    received G1 bit 5 set in 5 consecutive frames; cleared when
         clear in 5 consecutive frames
=======  ===========================================================

After reset the accepted C2 is ``8'h00`` with no frames counted, so UNEQ-P and
the other defects read 0 until a value has been accepted. UNEQ-P and VC-AIS
are raised only from an accepted value.

J1 trace
~~~~~~~~

The path trace is a 16-byte message in G.707 form (ITU-T G.707, clause 9.2.2.2
and the trace format of ITU-T G.831), one byte per frame. Its first byte has
bit 1 set and carries the CRC-7; the others have bit 1 clear. The engine keeps
a byte index per slot and aligns on the first byte: a received J1 with bit 1
set is byte 0, and any other byte takes the next index, modulo 16. If byte 0 arrives when
the index is not 0, the unfinished trace is dropped with no decision. After
reset the index is 0, so a first byte without bit 1 set is compared as byte 0.
Without ``TIM_EN`` no path trace byte is compared, the byte index is held at
0 and the TIM-P state and its count are held at zero, so the trace state
starts again when ``TIM_EN`` is set. ``TC_TIM_EN`` acts the same way on the TC
trace of a sink and TC-TIM. When ``TC_TIM_EN`` is set inside a multiframe,
the bytes before it count as matched in that multiframe's decision.

Each J1 byte goes to the top with its index, which compares it with byte
``index`` of the slot's expected path trace (see `Trace compare`_). A trace is
mismatched when any of its 16 bytes differed. The decision is made when byte
15 arrives, and feeds TIM-P.

AIS insertion
~~~~~~~~~~~~~

Path AIS is inserted on every slot of a path while ``AIS_FORCE`` is set, or
while ``AIS_AUTO`` is set and the head has UNEQ-P, PLM-P or TIM-P. The row 3
walk takes the decision of each head and keeps it, for STS-Nc paths by
accumulator entry. The row 4 walk writes the decision into the next AIS flags
of every slot of the path: the head, the STS-3c members at the same position
and the STS-Nc members. The new state becomes active at the next good frame's
``ing_sof`` (see `Rewrites`_). A slot of type off gets no AIS from the next
row 4 walk on.

The head of a refused STS-Nc path (``B3_OFF``) is handled as a skipped compare,
and its members other than the head take no AIS from the row 4 walk. The row 3
walk clears the decision of every accumulator entry before it starts, so the
members of an STS-Nc path with no head get no AIS. Slots 1 and 2 of an STS-3c
follow the third-0 slot's decision only when that slot is configured as an
STS-3c.

Tandem connection
-----------------

The N1 byte carries the tandem connection of ITU-T G.707, Annex D:

=====  ========================================================
bits   use
=====  ========================================================
1-4    IEC: 0001 to 1000 for 1 to 8 B3 violations at the TC
       source, 1110 for incoming AIS, other codes for zero
       (1001 is sent)
5      TC-REI
6      OEI
7-8    76-frame multiframe
=====  ========================================================

In the multiframe, frames 1 to 8 carry the frame alignment signal (bits 7 and
8 are ``11`` in frames 1 to 7 and ``10`` in frame 8), frames 9 to 72 carry the
16-byte TC-APId (two bits a frame, bit 7 first, four frames a byte, in the
trace format above), frame 73 carries TC-RDI in bit 8, frame 74 carries ODI in
bit 7, and the other bits of frames 73 to 76 are reserved and sent as 0.

Each head slot has a TC mode (``TC_MODE``): off, monitor, terminate or
originate.

=========  ============================================================
mode       behaviour
=========  ============================================================
off        N1 passes, no TC sink
monitor    TC sink, N1 passes
terminate  TC sink, N1 is sent as ``8'h00``
originate  no TC sink, N1 is generated here
=========  ============================================================

TC sink
~~~~~~~

The row 9 walk takes the received N1 of each head slot in monitor or
terminate mode:

- TC errors: with IEC 1110 the frame has no TC errors. Otherwise the IEC gives
  ``n`` (0001 to 1000 give 1 to 8, other codes 0), and the TC error count of the
  frame is ``|v - n|``, where ``v`` is the B3 violation count from row 2 of the
  same frame. It adds to the slot's TC counter. A slot whose B3 compare was
  not made in that frame's row 2 walk (a skipped compare, a refused path, or a
  slot that became a path head after it) adds nothing.
- Incoming AIS (INC-AIS): IEC of the last frame is 1110.
- TC-UNEQ: N1 is ``8'h00`` in 5 consecutive frames; cleared when non-zero in
  5 consecutive frames.
- TC-REI and OEI: the values of the last frame, shown in the slot status.
- Multiframe alignment: out of alignment, the engine counts frames with bits 7
  and 8 equal to ``11`` (up to 7). A frame with ``10`` after at least seven
  ``11`` frames is frame 8, and the slot is in alignment from there. Any other
  frame (``00``, ``01``, or ``10`` after fewer than seven ``11`` frames) sets
  the count back to 0. In
  alignment the frame number advances by one per frame, 76 after 1, and each
  of frames 1 to 8 is checked against the alignment signal. When two
  consecutive multiframes have an error in frames 1 to 8, alignment is lost at
  the end of the second one's frame 8. LTC (loss of TC multiframe) is the
  out-of-alignment state, for slots in monitor or terminate mode. After a
  loss the count of ``11`` frames starts from 0 with the next frame, and
  TC-TIM keeps its state until a multiframe in alignment decides it.
- TC-APId: in alignment, frames 9 to 72 build the 16 bytes of the TC-APId,
  one byte every four frames. Frame ``9 + 4i + j`` (``j`` = 0 to 3) carries
  bits ``7 - 2j`` and ``6 - 2j`` of byte ``i`` (bit 7 being the byte's most
  significant bit) in N1 bits 7 and 8, in that order, which are bits 1 and 0
  of the byte as sent here. Each finished byte goes to the top as TC trace byte
  ``(frame - 9) div 4`` of the slot. A multiframe is mismatched when any of
  its compared bytes differed. With ``TC_TIM_EN``, TC-TIM is set after 3
  consecutive mismatched multiframes and cleared after 3 matched ones; it is 0
  without ``TC_TIM_EN``.
- TC-RDI and ODI: bit 8 of frame 73 and bit 7 of frame 74 of the last
  multiframe in alignment.

The frames that a sink counts in alignment are those that the transmit frame
number of the port counts (see `TC source`_): every frame that passes the
port, good or discarded, each once, except a frame without its ``ing_sof``
that the next ``ing_sof`` cuts short before its row 2 (see `Frame checks`_).
A frame that is discarded before its row 9 POH run has ended still
counts, so the row 9 walk that follows moves the frame number on by the
number of frames since the last row 9 walk, and a discarded frame leaves an
aligned sink aligned. The discarded frame's own N1 is not checked, which
gives these rules:

- When frame 8 had no walk, frames 1 to 8 of that multiframe are judged at
  the first walked frame after it, with the errors of the frames that were
  walked.
- A TC-APId byte that lost one of its four frames is not compared. When that
  byte is byte 15, the multiframe gets no TC-TIM decision, and it neither
  counts nor breaks a run of three.
- When frame 73 or 74 had no walk, TC-RDI or ODI keeps the value of the
  multiframe before.

Example: a sink aligned at frame 8 sees frame 13 discarded in row 5. The row
9 walk of frame 14 moves the sink from frame 12 to frame 14, and byte 1 of
the TC-APId (frames 13 to 16) is not compared. No alignment error follows.

After reset every slot is out of alignment with all counts at zero.

TC source
~~~~~~~~~

In originate mode the port generates N1 for the slot. The port keeps one
transmit frame number ``1`` to ``76`` for all its originated TCs, 76 followed by
1. It counts every frame that passes the port. It advances at every
``ing_sof`` that starts a good frame (the first good frame after reset is frame
1) and, once a frame has started after reset, at row 2 of every frame that
arrives without an ``ing_sof`` on its first word, whatever the frame before
it held, as `Frame checks`_ defines both. A frame whose ``ing_sof`` sits on a later word
of its first TOH run counts in the same way, at its row 2. N1 of a frame is:

- IEC: written by the row 2 walk for a head that is in originate mode at that
  walk. It is 1110 (incoming AIS) while the head has VC-AIS at that walk, and
  otherwise the frame's B3 violation count coded 0001 to 1000, or 1001 for
  none or a skipped compare;
- TC-REI 0 and OEI 0;
- bits 7 and 8: the multiframe of the transmit frame number, with the TC-APId
  taken from the TC half of the slot's trace word (the same memory that holds
  a sink's expected TC trace), TC-RDI from ``TC_RDI_TX`` and ODI from
  ``TC_ODI_TX`` (written by the previous frame's row 9 walk).

N1 insertion starts in the frame after the row 9 walk that first sees
originate mode. That walk writes bits 5 to 8 for the transmit frame number
that follows the one current when the walk starts (the walk captures the
number at its start, because the next ``ing_sof`` can arrive while it runs),
and the row 2 walk of each frame writes the IEC.

Incoming AIS is detected as VC-AIS (see `Path defects`_), because the
partition does not interpret H1 to H3. The row 3 walk that accepts C2
``8'hFF`` raises VC-AIS, and IEC 1110 goes out from the next frame's N1 on.
It ends in the frame after the row 3 walk that accepts another label. For
example, when a path arrives as AIS from frame 4 to frame 13, C2 ``8'hFF`` is
accepted in frame 8, and the originated N1 carries 1110 in frames 9 to 18.
The frames before that carry the B3 count as usual.

In terminate mode N1 is sent as ``8'h00`` from the frame after the row 9 walk
that first sees the mode. Monitor and off modes clear the insertion from the
next frame on.

N1 is prepared one frame ahead. A discarded frame is forwarded unchanged, so
its received N1 leaves as it came. The transmit frame number still advanced at
its ``ing_sof``, or at its row 2 when it arrived without one, but it
had no row 9 walk, so the next frame sends the N1 prepared for the discarded
one. That N1 has the bits 7 and 8 of the transmit frame before its own and the
IEC of its own row 2 walk (``1001``, because that compare is skipped). The row
9 walk of that frame prepares the N1 of the following transmit frame, so from
the second frame after the discarded one the source is back in step. For
example, when transmit frame 13 is discarded, frame 14 carries the bits of
frame 13 and frame 15 its own. After several frames in a row without
``ing_sof``, the first good frame carries the bits of the first of them: when
frames 13 and 14 arrive without ``ing_sof``, frame 15 carries the bits of frame
13 and frame 16 its own. A downstream sink sees bits 7 and 8 out of step only
in the discarded frames and the one after them, which for a gap of a few frames
is at most one multiframe with an error in frames 1 to 8, so it stays
aligned.

Trace compare
-------------

The top holds the expected traces in twelve 256x256 macros, one per port and
third. The word at address ``p`` of macro (``q``, ``k``) belongs to slot ``s =
256k + p`` of port ``q``. Bytes 0 to 15 of the word are the expected path trace
and bytes 16 to 31 the expected TC trace, or for an originated TC the TC-APId
to send. Byte ``i`` is bits ``[8i+7:8i]``.

The partition's engine sends one request per walk step on ``trc_*``, for up to
three slots of one position. The top reads the three macros of that port at
address ``p``, compares each received byte with the expected byte of the
requested kind and index, and answers with the match bits and the expected
bytes exactly three cycles later. The trace compare of a port serves one
request per cycle with no stall. A ring access to the trace memory of
third ``k`` uses the cycles in which its port requests no compare in that
third.

Performance counters
--------------------

Each slot has two 16-bit counters: B3 violations and TC errors. They saturate
at ``16'hFFFF`` and are counted only at path heads. Each counter macro holds a
live bank and a snapshot bank of 128 words, and a word holds the B3 and TC
counts of two neighbouring positions, so that one read and one write serve two
steps of a walk. At each ``sec_tick`` the banks swap roles, and a walk of 128
steps then clears the new live bank in cycles that no update needs. Until the
walk passes a slot, SNAPSHOT still shows the previous second and LIVE the
running count. An update counts in the second whose walk had not yet passed
its slot when the update reached the counters, one cycle after the engine
issued it. A ``sec_tick`` during a walk is held and starts a new walk when the
running one ends; further ticks during that walk are merged with it. With at most 8 errors a frame and 8,000 frames a second, a count
stays below 65,535.

Configuration
-------------

Each slot has a 32-bit configuration word in the configuration macros. After
reset every word is zero (type off).

=======  ============  =================================================
bits     name          meaning
=======  ============  =================================================
1:0      TYPE          0 off, 1 STS-1, 2 STS-3c, 3 STS-Nc member
2        HEAD          STS-Nc only: this member carries the POH
9:3      ACC           STS-Nc only: accumulator entry
10       B3_OFF        read-only: set when TYPE is 3 and ACC is
                       ``ACC_PATHS`` or more; the written value is ignored
18:11    C2_EXP        expected C2
20:19    TC_MODE       0 off, 1 monitor, 2 terminate, 3 originate
21       TIM_EN        path trace mismatch enabled
22       TC_TIM_EN     TC trace mismatch enabled
23       AIS_FORCE     insert path AIS
24       AIS_AUTO      insert path AIS on UNEQ-P, PLM-P or TIM-P
25       G1_INS        insert REI-P and RDI-P into G1
26       TC_RDI_TX     TC-RDI sent by an originated TC
27       TC_ODI_TX     ODI sent by an originated TC
31:28    reserved      written as 0, read as written
=======  ============  =================================================

All three slots of an STS-3c must be configured as STS-3c. Only the third-0
slot's fields other than TYPE are used. For an STS-Nc, every member has type
3 and the same ACC, and exactly one member has HEAD set. With G1 insertion on,
the row 2 walk sets ``g1_rei`` to the B3 violation count and ``g1_rdi`` to the
OR of VC-AIS, UNEQ-P and TIM-P.

Clocks and resets
-----------------

Clocks
~~~~~~

=============  ============  ========  ======
clock          port          period    mode
=============  ============  ========  ======
core_clk       ``clk``       0.941 ns  func
ring_clk       ``ring_clk``  5.0 ns    func
scan_clk       ``clk``       10 ns     shift
scan_ring_clk  ``ring_clk``  10 ns     shift
=============  ============  ========  ======

Either clock may run slower than its rated period, provided the core clock
stays at least twice as fast as the ring clock (see `Resets`_).

Only ``ring_slave`` uses ``ring_clk``. A request crosses to the core by a
four-phase handshake. The ring side holds the request word and raises
``request``, and the core side holds its answer and raises ``acknowledge``.
Each level passes a two-flop synchronizer. The ring side lowers ``request``
when it has taken the answer, and it takes no new request until
``acknowledge`` has fallen. We use no toggle handshake, because a reset of one
end would turn its toggle into a false transfer.

Resets
~~~~~~

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are
asynchronous active-low inputs. Each is synchronized by two flops in its own
domain, in the top and in each partition, and every other flop resets
synchronously or not at all, because the ASAP7 scan flops have no
asynchronous reset. Each reset is also synchronized into the other domain.

In the top, the core reset synchronizer drives only registered copies of the
reset, and each copy resets a small group of flops beside it. ``ring_slave``
has one copy for its core side, ``trace_compare`` one for its own logic and
one in each compare channel, and ``defect_summary`` one for its registers and
alarms and one in each of its 32 count entries. No copy resets more than 17
flops. The copies run on the free clock, so they follow the reset while a
clock gate is closed. The top's logic therefore enters and leaves reset one
cycle after the partitions. Nothing at a port sees that cycle, because ring
accesses are refused until the top's initialization walk has ended, and a
partition sends trace requests only from engine walks, which start after its
own initialization walk.

================  =========================  ===============================
reset             minimum low time           what it clears
================  =========================  ===============================
``rst_n``         24 core cycles and         all core logic, partitions and
                  4 ring cycles              top, then the initialization
                                             walk; the ring side answers
                                             errors until it ends
``ring_rst_n``    4 ring cycles              the ring side and both ends of
                                             the handshake; the core keeps
                                             its state and finishes any
                                             access in flight
================  =========================  ===============================

24 core cycles cover the two synchronizer flops of each level, the top's reset
copy, one cycle for a clock gate to open and one synchronous reset edge, with
margin. A partition's flops see the reset at the third core edge after
``rst_n`` falls and the top's at the fourth, or one edge later where a
synchronizer resolves late.
The ring side must see a core reset for one ring cycle, or a request it has
taken would wait for ever, and 4 ring cycles (20 ns) cover its two-flop
synchronizer with margin. For the ring reset, the
core side drops its ready signal, and the ring side sees it drop at most four
core cycles and three ring cycles after ``ring_rst_n`` falls (under 20 ns at
the rated periods), while the ring side leaves its own reset at the earliest
two ring cycles after ``ring_rst_n`` rises. With the core clock at least twice
as fast as the ring clock, 4 ring cycles leave at least one ring cycle of
margin (over 10 ns at the rated periods).
A request that the ring side took before its reset is never started after it,
because the core side becomes ready only once ``request`` is low. An access
that the core side had already started finishes, and its result is dropped.

A reset of one domain alone behaves as follows:

- ``rst_n`` alone. The core clears everything, including every macro by the
  initialization walk. A ring request whose response has not been sent when
  the reset reaches the ring side gets an error response, because the core state it touched is cleared. Requests that
  arrive while the core is in reset or initializing get an error response.
- ``ring_rst_n`` alone. The ring side and both handshake ends clear, so no
  request raised before the reset can start a transfer. A core access that is in flight (for
  example a partition register read waiting for its macro) is finished and its
  result discarded. Until it has finished and the core has seen the ring
  reset end, every new request gets an error response, so an old result can
  never answer a new request.
- Both together. The core behaves as for ``rst_n`` alone and the ring side
  as for ``ring_rst_n`` alone.

Outside a ring reset, every write either lands once and is acknowledged, or is
refused with an error response and leaves no trace. A request that the ring
side has taken when ``ring_rst_n`` is asserted gets no response, because the
ring side is cleared, and a write among them can still land once. A request is
never run twice, and no response answers a later request.

Initialization walk
~~~~~~~~~~~~~~~~~~~

Every macro starts with unknown contents. After ``rst_n`` is released, each
partition and the top write every address of every macro in parallel, which
takes 256 cycles: configuration to zero (type off), page I to no insertion,
page S, the engine pages, counters, partials, compensation and the queue to
zero, and the trace memories to zero. During the walk the lane forwards every
word unchanged, the register port answers every access with an error, and
``STATUS.INIT_DONE`` is 0. An ``ing_sof`` opens a good frame only when
INIT_DONE is 1, so until then the partition is out of frame. Counting as edge 1
the first rising edge of ``clk`` at which ``rst_n`` is high, an ``ing_sof``
taken at the pins at edge 258 or later can open a frame, and one taken at edge
257 cannot. Where the reset synchronizer resolves late, both are one edge
later. The first B3
compare after reset is skipped.

Clock gating
~~~~~~~~~~~~

Each partition gates its whole clock tree, port registers included, with one
ICG at its clock root. The reset synchronizer is the only logic on the free
branch. The gate is enabled by the OR of:

- the ``ing_valid``, ``fsync``, ``sec_tick`` and ``reg_req`` input pins, taken
  straight from the pins so that the word that opens the gate is captured in
  the same cycle;
- the partition's busy terms: any valid word in the lane pipeline, a walk
  running or waiting, the initialization walk, a snapshot walk running or
  pending, a register access in progress, and a trace response or defect
  report still in flight;
- the synchronized reset, so that reset reaches every flop;
- ``test_mode`` (the ICG's test enable).

The top gates ``trace_compare`` and the core side of ``ring_slave`` in the same
way, with the unit's reset copy in place of the synchronized reset. The enable
of the core side of ``ring_slave`` also includes the core copy of
``ring_rst_n``, so that a ring reset alone reaches the core end of the
handshake while the top is idle. The ring-to-core synchronizers and the top's
reset copies run free. With no traffic, no tick and a quiet ring, only the
free branches toggle, which is how the idle standard-cell power stays within
15% of full load.

Scan
~~~~

The modes are ``func`` and ``shift``. ``shift`` holds ``scan_en`` high, and
``test_mode`` forces every clock gate open. Each partition has 8 chains. The
top joins chain ``i`` of ``u_port0`` to ``u_port3`` with its own core flops
into top chain ``i`` (0 to 7), and puts the ring-domain flops on chain 8.
Chains invert, because the ASAP7 scan flop has only a QN output. With
``test_mode`` 1 and ``scan_en`` 0 the function is unchanged, and the clock
gates stay open.

Revision eco
------------

Two changes came after netlist freeze and are made on the routed partition.
Both revisions ship: ``base`` is everything above, and ``eco`` adds the two
changes below, incoming-AIS transparency first and the sticky loss of TC
multiframe second. Everything that this section does not name is the same in
both revisions, the lane latency and the register map included.

Incoming-AIS transparency
~~~~~~~~~~~~~~~~~~~~~~~~~

In the eco revision a slot whose N1 arrives with IEC ``1110`` (incoming AIS,
bits 7 to 4 here) passes the incoming AIS on. For each live N1 byte of a slot
without active AIS whose received bits 7 to 4 are ``1110``:

1. The outgoing N1 carries IEC ``1110``. Bits 3 to 0 are what the slot's TC
   mode sends in base (see `TC source`_), so the byte passes unchanged in
   modes off and monitor, goes out as ``8'hE0`` in terminate mode, and in
   originate mode carries ``1110`` with the generated TC-REI, OEI and
   multiframe bits.
2. The slot's compensation byte ``C`` is written to zero at that N1, whatever
   it held, in place of the usual update.

This holds for every slot on every lane, whatever its type or TC mode. A slot
that inserts nothing at N1 sees only the second change. Path AIS still comes
first (rule 1 of `Rewrites`_), so a path head with AIS active sends all ones
and keeps its ``C``. The TC sink is not changed.

The compensation has to be cleared rather than left alone, because it is a
running sum. A slot whose ``C`` holds ``8'h3C`` when its received IEC becomes
``1110`` would otherwise keep sending B3 XOR ``8'h3C`` in every later frame.
With ``C`` written to zero at N1 of frame ``n``, the B3 of frame ``n+1``
leaves exactly as received, and while the incoming AIS lasts every B3 does,
because each N1 clears the G1 change that row 4 has just added. Downstream,
the bits that this port changed in SPE ``n`` then show as B3 errors, which is
the price of transparency. When the IEC is no longer ``1110``, ``C`` builds up
again from zero.

Example: a slot in terminate mode with G1 insertion has ``C = 8'h3C`` after
frame 9. Its N1 of frame 10 arrives as ``8'hE5``. The lane sends N1 as
``8'hE0`` and writes ``C = 8'h00``, and the received B3 of frame 11 is sent
unchanged.

Sticky loss of TC multiframe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the eco revision, bit 4 of STATUS is LTC_LOST, a sticky bit of the port.
It is set when a TC sink of the port loses multiframe alignment, that is
when the row 9 walk takes a head in monitor or terminate mode out of
alignment at frame 8, or the first walked frame after it, of the second of
two consecutive multiframes with an error in frames 1 to 8 (see `TC sink`_).
A discarded frame alone never sets it. It records the transition, not the
state. A
slot that has been out of alignment since reset, or since it became a sink,
never sets it, however long it shows LTC. A slot in alignment that stops
being a sink (a new TC mode or configuration) returns to the reset state
without setting it.

The bit is set at the walk step of the slot's position, so it reads 1 once
that walk has ended. Software clears it by writing STATUS with bit 4 set, as
for bits 1 to 3, and a write with bit 4 clear leaves it. When a loss and a
clearing write meet in one cycle, the bit stays set, so a loss is never lost
to a clear.

============== ==================================================================
reset          LTC_LOST
============== ==================================================================
``rst_n``      cleared; every slot starts out of alignment, so the bit stays 0
               until a sink has aligned and lost alignment again
``ring_rst_n`` unchanged, because the ring reset does not reach the partition; a
               read after it returns the value held before it
============== ==================================================================

A multiframe is 76 frames, so a loss comes at least 160 frames after a sink
first sees frame 1. It aligns at frame 8, finishes that multiframe, needs one
whole multiframe with an error in frames 1 to 8, and loses alignment at frame
8 of the next one. At the shortest legal row (6,912 words a frame) that is
about 1.1 million words.
