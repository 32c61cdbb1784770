Partition units
===============

``tcm_port`` is built from seven units. This page gives the signals between
them. All run on the partition's gated clock ``clk_gated`` and reset
synchronously with ``rst`` (active high), both from ``port_clock``.

======================  ==================================================
unit                    job
======================  ==================================================
``lane_path``           six-stage lane, frame checks, AIS flags, rewrites
``b3_parity``           partials and compensation macros, accumulator bank
``oh_engine``           walks, queue, context and configuration macros,
                        trace requests, defect reports, initialization walk
``tc_unit``             TC sink and source of one slot, inside the engine
``perf_counters``       counter macros, increments, snapshot walk
``port_regs``           register port and status registers
``port_clock``          clock gate, reset synchronizer, gate enable
======================  ==================================================

Initialization
--------------

``oh_engine`` runs the initialization walk. For 256 cycles after reset it
drives ``init_active`` = 1 with ``init_addr`` counting 0 to 255, and every unit
that owns a macro writes zero to that address of each of its macros (units
with 128-word macros write address ``init_addr[6:0]``, which covers them
twice). ``init_done`` rises in the cycle after the last write and stays high
until the next reset.

Lane to engine
--------------

=====================  ====  =====  ==============================================
signal                 from  width  use
=====================  ====  =====  ==============================================
``lane_ctx_claim``     lane  3      macro ``k`` will be used by the lane in the
                                    next cycle (registered in the lane)
``lane_ctx_en``        lane  1      lane access this cycle
``lane_ctx_we``        lane  1      1 write (page S), 0 read (page I)
``lane_ctx_macro``     lane  2      context macro 0 to 2
``lane_ctx_addr``      lane  8      ``page * 32 + w``
``lane_ctx_wdata``     lane  128    page S word: field ``f`` in ``[16f+15:16f]`` is
                                    ``{J1, partial}`` of position ``8w+f``
``lane_ctx_rdata``     eng   128    page I word read in the previous cycle
``lane_q_wr``          lane  1      write ``lane_q_data`` to the queue
``lane_q_data``        lane  64     a POH word of row 2, 3, 4 or 9
``lane_run_end``       lane  1      a POH run of row 1, 2, 3, 4 or 9 of a good
                                    frame has ended with 96 words
``lane_run_row``       lane  4      its row
``lane_frame_start``   lane  1      ``ing_sof`` of a good frame (one pulse)
``lane_frame_discard`` lane  1      the current frame is discarded (one pulse)
``ais_wr_en``          eng   3      bit ``k``: write the next AIS flag of slot
                                    (``k``, ``ais_wr_pos``)
``ais_wr_pos``         eng   8      position
``ais_wr_value``       eng   3      bit ``k``: the flag
``ais_walk``           eng   1      a row 4 walk is running (the lane defers the
                                    copy of the next flags while it is 1)
``init_active``,       eng          see Initialization
``init_addr``,
``init_done``
=====================  ====  =====  ==============================================

The lane claims a context macro one cycle ahead and the engine never drives a
claimed macro in the claimed cycle. Page I is page 0 and page S page 1; page
S of third ``k`` is stored in macro ``(k+2) mod 3``.

``lane_q_wr``, ``lane_run_end``, ``lane_frame_start`` and
``lane_frame_discard`` refer to the word in stage 5, five cycles after it was
on ``ing_*``, so they arrive in stream order. ``lane_run_end`` comes with the
first payload word after the POH run. An early ``ing_sof`` raises
``lane_frame_discard`` (old frame) and ``lane_frame_start`` in the same cycle.
A write to the next AIS flags takes part in a copy if it is made no later than
two cycles after the ``ing_sof`` is on the pins. The lane samples ``ais_walk``
in the third cycle after the ``ing_sof`` word is on ``ing_*`` and copies at the
end of that cycle, so ``ais_walk`` must be 1 in every cycle in which
``ais_wr_en`` carries a row 4 write.

A page I field holds ``n1_out`` in bits 7:0, ``n1_ins`` in bit 8, ``g1_rei``
in bits 12:9, ``g1_rdi`` in bit 13 and ``g1_ins`` in bit 14. Bit 15 is set by
the row 2 walk when the slot's B3 compare was made, and the row 9 walk reads
it; the lane ignores it. Zero means no insertion.

The row 2 walk also sets ``g1_rdi`` for every path head without G1
insertion, where the lane does not insert it. A slot with both ``g1_ins`` and
``g1_rdi`` clear is therefore no path head, and the lane writes zero into its
compensation byte at G1 and N1.

Engine to B3 parity
-------------------

=====================  ====  =====  ==============================================
signal                 from  width  use
=====================  ====  =====  ==============================================
``acc_clear``          eng   1      clear every entry
``acc_add_en``         eng   3      bit ``k``: XOR ``acc_add_data[8k+7:8k]`` into
                                    entry ``acc_add_index[7k+6:7k]``
``acc_add_index``      eng   21     three entry numbers
``acc_add_data``       eng   24     three partials
``acc_rd_index``       eng   21     three entry numbers
``acc_rd_data``        b3    24     the entries, combinational
=====================  ====  =====  ==============================================

All three additions of a cycle apply together, also when they name one entry.

Engine to counters
------------------

=====================  ====  =====  ==============================================
signal                 from  width  use
=====================  ====  =====  ==============================================
``cnt_inc_en``         eng   3      bit ``k``: add to the counter of slot
                                    (``k``, ``cnt_inc_pos``)
``cnt_inc_pos``        eng   8      position
``cnt_inc_tc``         eng   1      0 B3 counter, 1 TC counter
``cnt_inc_value``      eng   12     ``[4k+3:4k]``: amount, 0 to 8
=====================  ====  =====  ==============================================

The engine issues at most one set of increments a cycle, in position order
within a walk, and the counters accept every one of them with no
back-pressure, because a counter word holds two neighbouring positions.

Register port to engine and counters
------------------------------------

=====================  ====  =====  ==============================================
signal                 from  width  use
=====================  ====  =====  ==============================================
``cfg_req``            regs  1      configuration access, held until ``cfg_ack``
``cfg_write``          regs  1      1 write
``cfg_slot``           regs  10     slot ``s``
``cfg_wdata``          regs  32     word to write, with B3_OFF already computed
``cfg_ack``            eng   1      one cycle, the access is done
``cfg_rdata``          eng   32     with ``cfg_ack`` on a read
``sts_req``            regs  1      slot status read, held until ``sts_ack``
``sts_slot``           regs  10     slot ``s``
``sts_ack``            eng   1      one cycle
``sts_rdata``          eng   32     SLOT_STATUS of the slot
``cnt_rd_req``         regs  1      counter read, held until ``cnt_rd_ack``
``cnt_rd_slot``        regs  10     slot ``s``
``cnt_rd_snapshot``    regs  1      1 snapshot, 0 live
``cnt_rd_ack``         cnt   1      one cycle
``cnt_rd_data``        cnt   32     ``{TC, B3}``
=====================  ====  =====  ==============================================

Busy terms
----------

Each unit drives a ``busy`` output that ``port_clock`` ORs into the gate
enable: the lane while any pipeline stage holds a valid word, the engine while
a walk runs or waits, during the initialization walk and while a trace
response or defect report is in flight, the counters while a snapshot walk
runs or a tick is pending, and the register port while an access is in
progress.
