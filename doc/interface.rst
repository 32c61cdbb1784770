hambergite-tcm interface
========================

This is what can be seen at the ports and registers of ``tcm_top`` and of the
``tcm_port`` partition. Behaviour behind the registers is in the
specification (:doc:`specification`).

Top ports
---------

All core-side ports are timed against ``clk``. ``<q>`` is the port number, 0
to 3.

============================  =====  =====  ==========================================
port                          dir    width  use
============================  =====  =====  ==========================================
``clk``                       in     1      core clock, 0.941 ns
``rst_n``                     in     1      core reset, asynchronous, active low
``ring_clk``                  in     1      ring clock, 5 ns
``ring_rst_n``                in     1      ring reset, asynchronous, active low
``ing<q>_valid``              in     1      word valid
``ing<q>_sof``                in     1      first TOH word of row 1
``ing<q>_toh``                in     1      TOH word
``ing<q>_poh``                in     1      POH word
``ing<q>_data``               in     64     eight slot bytes, lane ``l`` in ``[8l+7:8l]``
``egr<q>_valid``, ``_sof``,   out    1      as ingress, six cycles later
``_toh``, ``_poh``
``egr<q>_data``               out    64     as ingress with the rewrites applied
``fsync``                     in     1      system frame pulse, one cycle
``sec_tick``                  in     1      one-second pulse, one cycle
``alm_path``                  out    4      per port: a path defect is active
``alm_tc``                    out    4      per port: a TC defect is active
``alm_frame``                 out    4      per port: frame error sticky bit set
``ring_in_valid``             in     1      ring frame present
``ring_in_resp``              in     1      1 response, 0 request
``ring_in_write``             in     1      1 write, 0 read
``ring_in_err``               in     1      error (responses)
``ring_in_addr``              in     20     word address
``ring_in_data``              in     32     write data or read data
``ring_out_*``                out    as     the same fields, towards the next node
                                     above
``scan_en``                   in     1      scan shift enable
``test_mode``                 in     1      forces the clock gates open
``scan_in``, ``scan_out``     in,    9      chains 0 to 7 core, chain 8 ring
                              out
============================  =====  =====  ==========================================

``ring_in_*`` and ``ring_out_*`` are timed against ``ring_clk``. ``fsync``,
``sec_tick``, ``rst_n`` and ``ring_rst_n`` may arrive at any time relative to
the data.

Lane timing
~~~~~~~~~~~

A valid word on ``ing<q>_*`` in cycle ``n`` leaves on ``egr<q>_*`` in cycle
``n+6``, and ``egr<q>_valid`` is 0 in every other cycle. The other egress
fields are defined only while ``egr<q>_valid`` is 1. The latency is the same
for every slot and mode, in reset and during the initialization walk too. The frame rules are in the specification.

The egress data are the ingress data with the rewrites of the specification
(Lane path, Rewrites) applied. The row 2 POH byte is rewritten as B3 only for
a path head. For any other slot it is payload or unused, and it leaves
unchanged except in the first frame after the slot stopped being a path head
(specification, Compensation).

A frame whose first word has no ``ing<q>_sof`` is discarded and leaves
unchanged, and it counts in FRAME_EVENTS as a malformed frame when the frame
before it was good. It still counts as a frame for the port's TC multiframe,
so the TC sinks of the port stay aligned and its originated TCs stay in step
(specification, TC sink and TC source), whatever the frame before it held,
unless the next ``ing<q>_sof`` comes before its row 2. A frame with stray
``ing<q>_toh`` or ``ing<q>_poh`` markers is discarded at the first of them
and counts once, at its ``ing<q>_sof``, however many TOH runs the markers add
to its rows, as long as each row still holds a column of TOH words and then a
column of payload words (specification, Frame checks).

Alarms
~~~~~~

``alm_path[q]`` is set while port ``q`` has at least one slot with VC-AIS,
UNEQ-P, PLM-P, TIM-P or RDI-P. ``alm_tc[q]`` is set while it has a slot with
LTC, TC-TIM or TC-UNEQ. ``alm_frame[q]`` follows ``FRAME_STICKY[q]``. All three
come from registers and are 0 in reset.

Register ring
-------------

The ring carries one frame per ``ring_clk`` cycle. Each node passes frames on
from ``ring_in_*`` to ``ring_out_*`` one cycle later. A frame is a request
(``resp`` = 0) from the ring master or a response (``resp`` = 1).

The slave handles one request at a time:

- A response frame, and a request the slave does not take, is forwarded
  unchanged.
- A request that arrives while the slave is idle and the core side is ready
  is taken. Its place on ``ring_out`` is left empty (``ring_out_valid`` = 0).
  The response is sent in the first later cycle in which no frame is being
  forwarded.
- A request that arrives while the core side is not ready (core reset,
  initialization walk, an access still finishing after a ring reset) is
  answered at once: the response replaces the request in the next cycle, with
  ``err`` = 1.
- A request that arrives while another is being served is forwarded
  unchanged, so it returns to the master as a request, which means retry.
- From the third ``ring_clk`` edge after ``ring_rst_n`` falls until the
  second edge after it rises (one edge later where a synchronizer resolves
  late), ``ring_out_valid`` is 0 and frames that arrive are dropped. A request
  taken before the reset gets no response.
- The slave counts as serving a request from taking it until the core side
  has acknowledged the end of the transfer, at most three ring cycles after
  the response is sent.

A response waits for a cycle with no frame to forward, so the ring master
must keep at most one request outstanding on the ring, counting a bounced
request until it is back at the master. No other frame is then on the ring
while a request is served, and its response leaves as soon as the core side
has answered.

A response has ``resp`` = 1, the request's ``write`` and ``addr``, ``err``,
and in ``data`` the read data (0 on error) or the write data of a write. An
error response is given for an undefined address, a write to a read-only
register, a partition access refused by the partition, and a refused request.
A request whose response has not yet been sent when the core reset reaches the
ring side gets an error response, even if the core had answered it. An error
response to a write carries its write data, and one to a read carries 0.

The core performs an access within 1,200 core cycles of taking it. The top
adds at most 8 core cycles to a partition access, so a partition answers
``reg_req`` within 1,192 cycles. A top register answers within 8 cycles. A
trace access waits at most for the rest of one walk of its port, plus one free
cycle for a read or nine for a write. The longest partition wait is a counter
read behind an engine walk and a snapshot walk.

Address map
~~~~~~~~~~~

==============  ==============================================================
``addr``        target
==============  ==============================================================
``00_00_xxxx``  top registers, ``addr[15:0]``; ``addr[17:16]`` must be 0
``01_qq_xxxx``  partition ``q``, register ``addr[15:0]``
``10_qq_...``   trace memory of port ``q``: ``addr[15:14]`` = third ``k`` (0 to
                2), ``addr[13:6]`` = position ``p``, ``addr[5:3]`` = word ``w``
                of the line, ``addr[2:0]`` must be 0
``11_...``      undefined
==============  ==============================================================

Top registers
~~~~~~~~~~~~~

===========  =================  ====  ============================================
address      name               type  content
===========  =================  ====  ============================================
``0x0000``   ID                 RO    ``32'h7C31_0004``
``0x0001``   STATUS             RO    bit 0 INIT_DONE of the top
``0x0002``   FRAME_STICKY       W1C   bit ``q``: port ``q`` reported a malformed
                                      or missing frame
``0x0003``   DEFECT_STICKY      W1C   bit ``8q+t``: defect type ``t`` was raised
                                      in port ``q``
``0x0100``   DEFECT_COUNT       RO    at ``0x0100 + 8q + t``: number of slots of
                                      port ``q`` with defect type ``t`` active
                                      (bits 9:0)
===========  =================  ====  ============================================

Defect types ``t``: 0 VC-AIS, 1 UNEQ-P, 2 PLM-P, 3 TIM-P, 4 RDI-P, 5 LTC, 6
TC-TIM, 7 TC-UNEQ. A sticky bit whose set and clear meet in one cycle stays
set.

Trace memory words
~~~~~~~~~~~~~~~~~~

Word ``w`` (0 to 7) of line (``q``, ``k``, ``p``) holds line bytes ``4w`` to
``4w+3``, with byte ``4w+j`` in ``data[8j+7:8j]``. Words 0 to 3 are the
expected path trace (bytes 0 to 15) and words 4 to 7 the expected TC trace. A
write is a read-modify-write of the 256-bit line.

Partition registers
~~~~~~~~~~~~~~~~~~~

Slot ``s = 256k + p`` is at offset ``s`` (``0x000`` to ``0x2FF``) within each
per-slot block. Offsets ``0x300`` to ``0xFFF`` of a block, and every address not
listed, give an error.

===============  ============  =====  ==============================================
address          name          type   content
===============  ============  =====  ==============================================
``0x0000``       ID            RO     ``[31:16]`` ``16'h7C30``, ``[15:8]`` 0, ``[7:0]`` ACC_PATHS
``0x0001``       STATUS        mixed  see below
``0x0002``       FRAME_EVENTS  RO/C   ``[15:0]`` malformed frames, ``[31:16]``
                                      missing frames, saturating; a write clears
                                      both
``0x1000 + s``   CONFIG        RW     configuration word (specification,
                                      Configuration)
``0x2000 + s``   SNAPSHOT      RO     ``[15:0]`` B3 count, ``[31:16]`` TC count
                                      of the last second
``0x3000 + s``   LIVE          RO     the running counts
``0x4000 + s``   SLOT_STATUS   RO     see below
===============  ============  =====  ==============================================

STATUS:

===  ===============  ====  ==================================================
bit  name             type  meaning
===  ===============  ====  ==================================================
0    INIT_DONE        RO    the initialization walk has finished
1    FRAME_ERR        W1C   a frame was discarded
2    FRAME_MISSING    W1C   two ``fsync`` with no ``ing_sof`` between
3    ACC_REFUSED      W1C   a configuration write asked for an accumulator
                            entry beyond the bank
4    reserved         RO    reads 0; kept for a loss-of-TC-multiframe sticky
                            bit
===  ===============  ====  ==================================================

Other bits read 0. A sticky bit whose set and clear meet in one cycle stays
set. In FRAME_EVENTS, an event in the cycle of a clearing write counts 1. A
write to ID, SNAPSHOT, LIVE or SLOT_STATUS is refused with ``reg_err`` and
changes nothing. Writes to STATUS and FRAME_EVENTS are never refused.

SLOT_STATUS shows the state left by the last walks, masked by the slot's
configuration at the time of the read (0 for slots that are not path heads):

=====  ============  ====================================================
bits   name          meaning
=====  ============  ====================================================
0      VC_AIS        accepted C2 is ``8'hFF``, and an originated TC sends
                     IEC 1110 while it is set
1      UNEQ_P        accepted C2 is ``8'h00``
2      PLM_P         payload label mismatch
3      TIM_P         path trace mismatch
4      RDI_P         remote defect indication in G1
5      LTC           loss of TC multiframe
6      TC_TIM        TC trace mismatch
7      TC_UNEQ       N1 is zero
8      TC_RDI        TC-RDI of the last walked frame 73
9      ODI           ODI of the last walked frame 74
10     INC_AIS       IEC of the last frame is 1110
11     TC_REI        TC-REI of the last frame
12     OEI           OEI of the last frame
23:16  C2            accepted C2
=====  ============  ====================================================

Bits 5 to 12 are set only for slots in TC monitor or terminate mode. Bits 5
to 12 read 0 until the first row 9 walk that visits the slot as a sink.

The partition refuses every access (``reg_err``) until INIT_DONE.

Partition ports
---------------

The partition's ``ing_*``, ``egr_*``, ``clk``, ``rst_n``, ``scan_*`` and
``test_mode`` are the top's, for one port. The other ports run between the
partition and the top, registered on both sides.

Register port
~~~~~~~~~~~~~

=================  ====  =====  ==================================================
port               dir   width  use
=================  ====  =====  ==================================================
``reg_req``        in    1      one-cycle request
``reg_write``      in    1      1 write, 0 read
``reg_addr``       in    16     register address
``reg_wdata``      in    32     write data
``reg_ack``        out   1      one-cycle answer, exactly one per request
``reg_err``        out   1      with ``reg_ack``: refused or undefined
``reg_rdata``      out   32     with ``reg_ack``: read data (0 on error)
=================  ====  =====  ==================================================

The top sends a new request only after the answer to the last one. The
partition answers every request; one that arrives while the partition is in
reset is refused.

Trace port
~~~~~~~~~~

=================  ====  =====  ==================================================
port               dir   width  use
=================  ====  =====  ==================================================
``trc_req``        out   1      a request for position ``trc_pos``
``trc_pos``        out   8      position ``p``
``trc_en``         out   3      bit ``k``: third ``k`` has a byte to compare
``trc_kind``       out   3      bit ``k``: 0 path trace, 1 TC trace
``trc_index``      out   12     ``[4k+3:4k]``: byte index 0 to 15
``trc_byte``       out   24     ``[8k+7:8k]``: received byte
``trc_rsp_valid``  in    1      answer to the request three cycles earlier
``trc_rsp_match``  in    3      bit ``k``: ``trc_en[k]`` and the bytes are equal
``trc_rsp_byte``   in    24     ``[8k+7:8k]``: expected byte
=================  ====  =====  ==================================================

A request on the partition's ``trc_*`` pins in cycle ``n`` is answered on its
``trc_rsp_*`` pins in cycle ``n+3``. The partition may request in every cycle.
``trc_rsp_byte[8k+7:8k]`` is 0 where ``trc_en[k]`` is 0. A request during the
top's initialization walk is answered with ``trc_rsp_match`` = 0 and
``trc_rsp_byte`` = 0.

Defect port
~~~~~~~~~~~

=================  ====  =====  ==================================================
port               dir   width  use
=================  ====  =====  ==================================================
``dfc_valid``      out   1      the counts below apply in this cycle
``dfc_up``         out   16     ``[2t+1:2t]``: slots that raised type ``t`` (0-3)
``dfc_down``       out   16     ``[2t+1:2t]``: slots that cleared type ``t``
``dfc_frame``      out   1      one pulse per malformed or missing frame
=================  ====  =====  ==================================================

``fsync`` and ``sec_tick`` reach all four partitions from the top after the
same number of register stages: a pulse on the top's pin in cycle ``n`` is on
every partition's pin in cycle ``n+2``.

Revision eco
------------

The eco revision (specification, Revision eco) differs from base at the ports
and registers in these points only.

====================  ========================================================
port or register      eco revision
====================  ========================================================
N1 on ``egr_data``    bits 7 to 4 are ``1110`` whenever the received N1 has
                      IEC ``1110`` and the slot has no active AIS, in every TC
                      mode; bits 3 to 0 are as in base
B3 on ``egr_data``    sent as received in the frame after such an N1, because
                      that N1 writes the slot's compensation to zero
STATUS bit 4          LTC_LOST, W1C: a TC sink of the port lost multiframe
                      alignment
====================  ========================================================

LTC_LOST is set by the loss itself, not by the LTC state, so a slot that
stays out of alignment sets it only if it had been in alignment before.
``rst_n`` clears it and ``ring_rst_n`` leaves it. A clearing write and a loss
in the same cycle leave it set, as for the other sticky bits.

Where requests meet
-------------------

=====================================  ============================================
resource and requests                  outcome
=====================================  ============================================
configuration macro: engine walk and   the walk goes first; the register access
register access                        waits for the end of the walk, so a write
                                       lands between walks and takes effect at the
                                       next walk
counter macro: engine update,          engine first, then the snapshot walk, then
snapshot walk and register read        the register read; every update lands once
                                       and in exactly one second; a read waits
                                       until no update of its slot pair is on its
                                       way and returns both counts from that
                                       moment
context macro: lane, engine walk and   lane first, then the walk, then the
slot status read                       register read, which waits for the end of
                                       the walk so that all fields come from one
                                       moment
trace macro: trace compare and ring    trace compare first; a ring access to third
                                       ``k`` of port ``q`` uses only cycles in which
                                       that port requests no compare in third ``k``;
                                       a read takes one such cycle, a write reads
                                       the line's eight words into a line register
                                       in eight such cycles with the new word in
                                       place and writes the line back in a later
                                       one; a compare before the write-back sees
                                       the old line and one after it the new line
ring request and reset                 see the specification, Resets
a sticky bit set and cleared at once   stays set, LTC_LOST of the eco revision
                                       included
=====================================  ============================================
