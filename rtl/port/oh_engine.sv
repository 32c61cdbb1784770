// Overhead engine of one port. After each POH run of rows 1, 2, 3, 4 and 9 it
// walks positions 0 to 255, one per cycle with the three thirds side by side,
// and updates the slot state in the context macros from the configuration and
// the queued overhead bytes. Every page a walk uses is read into a two-word
// buffer a word ahead of the steps, updated there as the steps pass and
// written back after them, at fixed steps of the walk, and the whole walk
// holds in every cycle in which the lane claims a context macro.
module oh_engine #(
    parameter int ACC_PATHS = 48
) (
    input  logic         clk,
    input  logic         rst,

    // initialization walk
    output logic         init_active,
    output logic [7:0]   init_addr,
    output logic         init_done,

    // lane access to the context macros
    input  logic [2:0]   lane_ctx_claim,
    input  logic         lane_ctx_en,
    input  logic         lane_ctx_we,
    input  logic [1:0]   lane_ctx_macro,
    input  logic [7:0]   lane_ctx_addr,
    input  logic [127:0] lane_ctx_wdata,
    output logic [127:0] lane_ctx_rdata,

    // overhead queue and runs
    input  logic         lane_q_wr,
    input  logic [63:0]  lane_q_data,
    input  logic         lane_run_end,
    input  logic [3:0]   lane_run_row,
    input  logic         lane_frame_count,
    input  logic         lane_frame_discard,

    // next AIS flags
    output logic [2:0]   ais_wr_en,
    output logic [7:0]   ais_wr_pos,
    output logic [2:0]   ais_wr_value,
    output logic         ais_walk,

    // accumulator bank
    output logic         acc_clear,
    output logic [2:0]   acc_add_en,
    output logic [20:0]  acc_add_index,
    output logic [23:0]  acc_add_data,
    output logic [20:0]  acc_rd_index,
    input  logic [23:0]  acc_rd_data,

    // performance counters
    output logic [2:0]   cnt_inc_en,
    output logic [7:0]   cnt_inc_pos,
    output logic         cnt_inc_tc,
    output logic [11:0]  cnt_inc_value,

    // register port
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [9:0]   cfg_slot,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         sts_req,
    input  logic [9:0]   sts_slot,
    output logic         sts_ack,
    output logic [31:0]  sts_rdata,

    // trace compare in the top
    output logic         trc_req,
    output logic [7:0]   trc_pos,
    output logic [2:0]   trc_en,
    output logic [2:0]   trc_kind,
    output logic [11:0]  trc_index,
    output logic [23:0]  trc_byte,
    input  logic         trc_rsp_valid,
    input  logic [2:0]   trc_rsp_match,
    input  logic [23:0]  trc_rsp_byte,

    // defect changes to the top
    output logic         dfc_valid,
    output logic [15:0]  dfc_up,
    output logic [15:0]  dfc_down,

    output logic         busy
);

    // ------------------------------------------------------------------
    // pages of the context macros (page * 32 + word)

    localparam logic [2:0] PAGE_INSERT    = 3'd0;
    localparam logic [2:0] PAGE_SNAPSHOT  = 3'd1;
    localparam logic [2:0] PAGE_COUNTS    = 3'd2;
    localparam logic [2:0] PAGE_PATH      = 3'd3;
    localparam logic [2:0] PAGE_LABEL     = 3'd4;
    localparam logic [2:0] PAGE_TC_FRAME  = 3'd5;
    localparam logic [2:0] PAGE_TC_STATUS = 3'd6;

    // walks, named after the POH byte of their row
    localparam int J1 = 0;
    localparam int B3 = 1;
    localparam int C2 = 2;
    localparam int G1 = 3;
    localparam int N1 = 4;

    // stages of a step, counted from its issue
    localparam int STAGES = 10;
    localparam int EARLY  = 3;
    localparam int LATE   = 8;

    // configuration word
    localparam int CFG_WIDTH = 28;

    // path field bit that carries a head's AIS decision from row 3 to row 4
    localparam int AIS_NEXT = 11;

    // an STS-1, the third-0 slot of an STS-3c, or the STS-Nc member with HEAD
    function automatic logic path_head(input logic [2:0] type_and_head, input int third);
        return (type_and_head[1:0] == 2'd1) | ((type_and_head[1:0] == 2'd2) & (third == 0))
             | ((type_and_head[1:0] == 2'd3) & type_and_head[2]);
    endfunction

    function automatic logic [1:0] count_three(input logic [2:0] bits);
        return {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
    endfunction

    // ------------------------------------------------------------------
    // lane claims

    // The lane claims a macro one cycle ahead, so a claim seen now holds the
    // walk at this edge and no engine access is set up for the next cycle.
    logic [2:0] claim_now;
    logic [2:0] lane_reading;
    logic       hold;

    assign hold = |lane_ctx_claim;

    always_ff @(posedge clk) begin
        if (rst) begin
            claim_now    <= 3'b000;
            lane_reading <= 3'b000;
        end else begin
            claim_now    <= lane_ctx_claim;
            lane_reading <= claim_now & {3{!lane_ctx_we}} & {3{!init_active}};
        end
    end

    // ------------------------------------------------------------------
    // initialization walk

    always_ff @(posedge clk) begin
        if (rst) begin
            init_active <= 1'b1;
            init_addr   <= 8'd0;
            init_done   <= 1'b0;
        end else if (init_active) begin
            init_addr <= init_addr + 8'd1;
            if (init_addr == 8'd255) begin
                init_active <= 1'b0;
                init_done   <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // queue write side and walk requests

    // A queued run is always 96 words and ends just before lane_run_end, so
    // its first word sits 96 entries behind the write pointer.
    logic [6:0] queue_write_pointer;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write_pointer <= 7'd0;
        end else if (lane_q_wr) begin
            queue_write_pointer <= queue_write_pointer + 7'd1;
        end
    end

    logic [4:0] run_kind;

    always_comb begin
        case (lane_run_row)
            4'd1:    run_kind = 5'b00001;
            4'd2:    run_kind = 5'b00010;
            4'd3:    run_kind = 5'b00100;
            4'd4:    run_kind = 5'b01000;
            4'd9:    run_kind = 5'b10000;
            default: run_kind = 5'b00000;
        endcase
    end

    // port-wide skip flag and transmit frame number, taken as a run ends
    logic       skip_pending;
    logic [6:0] send_frame;
    logic [6:0] start_send_frame;

    assign start_send_frame = (send_frame == 7'd76) ? 7'd1 : send_frame + 7'd1;

    // pending walks, oldest first
    logic [4:0] pending_kind [2];
    logic [6:0] pending_base [2];
    logic       pending_skip [2];
    logic [6:0] pending_frame [2];
    logic [1:0] pending_count;
    logic       pending_push;
    logic       pending_pop;
    logic       pending_slot;

    assign pending_push = lane_run_end & (|run_kind) & (pending_count != 2'd2);
    assign pending_slot = pending_count[0] ^ pending_pop;

    always_ff @(posedge clk) begin
        if (pending_pop) begin
            pending_kind[0]  <= pending_kind[1];
            pending_base[0]  <= pending_base[1];
            pending_skip[0]  <= pending_skip[1];
            pending_frame[0] <= pending_frame[1];
        end
        if (pending_push) begin
            pending_kind[pending_slot]  <= run_kind;
            pending_base[pending_slot]  <= queue_write_pointer + 7'd32;
            pending_skip[pending_slot]  <= skip_pending;
            pending_frame[pending_slot] <= start_send_frame;
        end
    end

    // A walk is owed from the end of its run on, so a later discard of the
    // frame does not drop it; its skip flag and frame number are taken then.
    always_ff @(posedge clk) begin
        if (rst) begin
            pending_count <= 2'd0;
        end else begin
            pending_count <= pending_count + {1'b0, pending_push} - {1'b0, pending_pop};
        end
    end

    // ------------------------------------------------------------------
    // port-wide frame state

    // The row 2 compare is skipped for the whole port after reset, after a
    // discarded frame, and after a CONFIG write that landed once the row 1
    // walk had started, because the merge may have used the old word.
    logic       config_written;
    logic       compare_skipped;

    // The transmit frame number counts every frame that passes the lane: each
    // good frame's ing_sof and each frame that arrives without one.
    always_ff @(posedge clk) begin
        if (rst) begin
            send_frame <= 7'd0;
        end else if (lane_frame_count) begin
            send_frame <= (send_frame == 7'd76) ? 7'd1 : send_frame + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // walk control

    logic       walk_active;
    logic [4:0] walk_kind;
    logic [6:0] walk_base;
    logic [8:0] walk_last;
    logic [6:0] walk_send_frame;
    logic [6:0] walk_frame_gap;
    logic [1:0] walk_send_pair;
    logic [8:0] next_step;
    logic       walk_start;
    logic       advance;
    logic       walk_ending;
    logic       issue;
    logic       issue_real;
    logic [7:0] issue_pos;
    logic       registers_busy;

    // Steps are numbered from 8 at position 0. Steps 6 and 7 only read the
    // first words, and the steps after 263 only write the last ones back.
    assign walk_start  = !walk_active & (pending_count != 2'd0) & init_done & !registers_busy;
    assign pending_pop = walk_start;
    assign advance     = walk_active & !hold;
    assign walk_ending = next_step > walk_last;
    assign issue       = advance & !walk_ending;
    assign issue_real  = (next_step >= 9'd8) & (next_step <= 9'd263);
    assign issue_pos   = next_step[7:0] - 8'd8;

    // last step of each walk, the one that writes back word 31
    function automatic logic [8:0] last_step(input logic [4:0] kind);
        case (1'b1)
            kind[J1]: return 9'd272;
            kind[B3]: return 9'd269;
            kind[C2]: return 9'd269;
            kind[G1]: return 9'd267;
            default:  return 9'd273;
        endcase
    endfunction

    logic [1:0] start_send_pair;

    assign start_send_pair = pending_frame[0][1:0] - 2'd1;

    // Frames since the last row 9 walk, 1 to 76, counted on the transmit
    // frame number, and whether one of the three frames before this one had
    // no row 9 walk. A TC sink moves its multiframe on by the gap.
    logic [6:0] row9_send_frame;
    logic [6:0] start_frame_gap;
    logic [1:0] frames_since_loss;

    assign start_frame_gap = (pending_frame[0] > row9_send_frame) ? 7'(pending_frame[0] - row9_send_frame)
                                                                   : 7'(pending_frame[0] - row9_send_frame + 7'd76);

    always_ff @(posedge clk) begin
        if (rst) begin
            row9_send_frame   <= 7'd1;
            frames_since_loss <= 2'd0;
        end else if (walk_start && pending_kind[0][N1]) begin
            row9_send_frame <= pending_frame[0];
            if (start_frame_gap != 7'd1) begin
                frames_since_loss <= 2'd1;
            end else if (frames_since_loss != 2'd0) begin
                frames_since_loss <= frames_since_loss + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_active <= 1'b0;
        end else if (walk_start) begin
            walk_active <= 1'b1;
        end else if (advance && walk_ending) begin
            walk_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_kind       <= pending_kind[0];
            walk_base       <= pending_base[0];
            walk_last       <= last_step(pending_kind[0]);
            walk_send_frame <= pending_frame[0];
            walk_frame_gap  <= start_frame_gap;
            walk_send_pair  <= start_send_pair;
            next_step       <= 9'd6;
        end else if (issue) begin
            next_step <= next_step + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skip_pending    <= 1'b1;
            compare_skipped <= 1'b1;
        end else begin
            if (lane_frame_discard) begin
                skip_pending <= 1'b1;
            end else if (pending_push && run_kind[B3]) begin
                skip_pending <= 1'b0;
            end
            if (walk_start && pending_kind[0][B3]) begin
                compare_skipped <= pending_skip[0] | config_written;
            end
        end
    end

    // The lane holds back its copy of the next AIS flags while this is set.
    always_ff @(posedge clk) begin
        if (rst) begin
            ais_walk <= 1'b0;
        end else if (walk_start) begin
            ais_walk <= pending_kind[0][G1];
        end else if (advance && walk_ending) begin
            ais_walk <= 1'b0;
        end
    end

    // stage registers
    logic [STAGES-1:0] stage_present;
    logic [STAGES-1:0] stage_valid;
    logic [7:0]        stage_pos [STAGES];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_present <= '0;
            stage_valid   <= '0;
        end else if (advance) begin
            if (walk_ending) begin
                stage_present <= '0;
                stage_valid   <= '0;
            end else begin
                stage_present <= {stage_present[STAGES-2:0], 1'b1};
                stage_valid   <= {stage_valid[STAGES-2:0], issue_real};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            stage_pos[0] <= issue_pos;
            for (int i = 1; i < STAGES; i++) begin
                stage_pos[i] <= stage_pos[i-1];
            end
        end
    end

    // ------------------------------------------------------------------
    // access schedule
    //
    // Each page of a walk has a slot (0 to 2). A step reads its field of the
    // page at one stage (R) and, for a page that is written back, puts the
    // new field in its place when it leaves that stage. The word for the next
    // eight steps is read at a fixed step of the current eight, and a word is
    // written back at a fixed step after its last field was replaced. Reads
    // and writes of one walk fall on distinct steps modulo 8, so each takes
    // one cycle of the three macros, and a half of a slot is read again only
    // after its word was written.
    //
    //   walk  slot 0           slot 1             slot 2
    //   J1    snapshot R3      counts R3 W        path R8 W
    //   B3    snapshot R3      path R3            insert R5 W
    //   C2    label R3 W       counts R3 W        path R4 W
    //   G1    -                path R3 W          -
    //   N1    TC frame R3 W    TC status R8 W     insert R8 W
    //
    // The queue is read in the same way for thirds 0, 1 and 2 and taken at
    // stage 3.

    logic       sched_read;
    logic       sched_write;
    logic [1:0] sched_slot;
    logic [2:0] sched_page;
    logic [1:0] sched_back;
    logic       sched_queue;
    logic [1:0] sched_third;
    logic       sched_queue_back;

    always_comb begin
        sched_read  = 1'b0;
        sched_write = 1'b0;
        sched_slot  = 2'd0;
        sched_page  = PAGE_INSERT;
        sched_back  = 2'd0;
        case (1'b1)
            walk_kind[J1]: begin
                case (next_step[2:0])
                    3'd6: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd0, PAGE_SNAPSHOT, 2'd0};
                    3'd7: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_COUNTS, 2'd0};
                    3'd1: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_PATH, 2'd1};
                    3'd3: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_COUNTS, 2'd2};
                    3'd0: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_PATH, 2'd3};
                    default: ;
                endcase
            end
            walk_kind[B3]: begin
                case (next_step[2:0])
                    3'd6: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd0, PAGE_SNAPSHOT, 2'd0};
                    3'd7: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_PATH, 2'd0};
                    3'd1: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_INSERT, 2'd1};
                    3'd5: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_INSERT, 2'd2};
                    default: ;
                endcase
            end
            walk_kind[C2]: begin
                case (next_step[2:0])
                    3'd6: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd0, PAGE_LABEL, 2'd0};
                    3'd7: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_COUNTS, 2'd0};
                    3'd0: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_PATH, 2'd1};
                    3'd3: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd0, PAGE_LABEL, 2'd2};
                    3'd4: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_COUNTS, 2'd2};
                    3'd5: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_PATH, 2'd2};
                    default: ;
                endcase
            end
            walk_kind[G1]: begin
                case (next_step[2:0])
                    3'd7: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_PATH, 2'd0};
                    3'd3: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_PATH, 2'd2};
                    default: ;
                endcase
            end
            default: begin
                case (next_step[2:0])
                    3'd7: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd0, PAGE_TC_FRAME, 2'd0};
                    3'd2: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_TC_STATUS, 2'd1};
                    3'd4: {sched_read, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_INSERT, 2'd1};
                    3'd3: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd0, PAGE_TC_FRAME, 2'd2};
                    3'd0: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd1, PAGE_TC_STATUS, 2'd3};
                    3'd1: {sched_write, sched_slot, sched_page, sched_back} = {1'b1, 2'd2, PAGE_INSERT, 2'd3};
                    default: ;
                endcase
            end
        endcase
    end

    always_comb begin
        sched_queue      = !walk_kind[J1];
        sched_third      = 2'd0;
        sched_queue_back = 1'b0;
        case (next_step[2:0])
            3'd6:    sched_third = 2'd0;
            3'd7:    sched_third = 2'd1;
            3'd0: begin
                sched_third      = 2'd2;
                sched_queue_back = 1'b1;
            end
            default: sched_queue = 1'b0;
        endcase
    end

    // words 0 to 31 only
    logic [6:0] sched_word;
    logic [6:0] sched_queue_word;
    logic       ctx_access;
    logic       queue_access;

    assign sched_word       = {1'b0, next_step[8:3]} - {5'd0, sched_back};
    assign sched_queue_word = {1'b0, next_step[8:3]} - {6'd0, sched_queue_back};
    assign ctx_access       = issue & (sched_read | sched_write) & (sched_word[6:5] == 2'd0);
    assign queue_access     = issue & sched_queue & (sched_queue_word[6:5] == 2'd0);

    // ------------------------------------------------------------------
    // context macro accesses of the engine

    logic [2:0]   ctx_en;
    logic         ctx_we;
    logic [7:0]   ctx_addr;
    logic [1:0]   ctx_target;
    logic         ctx_half;
    logic         ctx_data;
    logic [1:0]   ctx_data_target;
    logic         ctx_data_half;

    // words to write back
    logic [383:0] write_word [3];

    // slot status read sequence
    localparam logic [1:0] TARGET_STATUS = 2'd3;

    logic       sts_busy;
    logic       sts_done;
    logic       sts_start;
    logic [1:0] sts_third;
    logic [7:0] sts_pos;
    logic [2:0] sts_issued;
    logic [2:0] sts_captured;
    logic       sts_issue;
    logic [2:0] sts_page;

    always_comb begin
        case (sts_issued[1:0])
            2'd0:    sts_page = PAGE_PATH;
            2'd1:    sts_page = PAGE_LABEL;
            2'd2:    sts_page = PAGE_TC_FRAME;
            default: sts_page = PAGE_TC_STATUS;
        endcase
    end

    assign sts_issue = sts_busy & !sts_issued[2] & !lane_ctx_claim[sts_third];

    always_ff @(posedge clk) begin
        if (rst) begin
            ctx_en <= 3'b000;
        end else if (ctx_access) begin
            ctx_en <= 3'b111;
        end else if (sts_issue) begin
            ctx_en <= 3'b001 << sts_third;
        end else begin
            ctx_en <= 3'b000;
        end
    end

    always_ff @(posedge clk) begin
        if (ctx_access) begin
            ctx_we     <= sched_write;
            ctx_addr   <= {sched_page, sched_word[4:0]};
            ctx_target <= sched_slot;
            ctx_half   <= sched_word[0];
        end else if (sts_issue) begin
            ctx_we     <= 1'b0;
            ctx_addr   <= {sts_page, sts_pos[7:3]};
            ctx_target <= TARGET_STATUS;
        end
    end

    // The slot holds the finished word through the cycle of the write.
    logic [127:0] ctx_wdata [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            case (ctx_target)
                2'd0:    ctx_wdata[k] = write_word[0][128 * k +: 128];
                2'd1:    ctx_wdata[k] = write_word[1][128 * k +: 128];
                default: ctx_wdata[k] = write_word[2][128 * k +: 128];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ctx_data <= 1'b0;
        end else begin
            ctx_data <= (|ctx_en) & !ctx_we;
        end
    end

    always_ff @(posedge clk) begin
        ctx_data_target <= ctx_target;
        ctx_data_half   <= ctx_half;
    end

    // ------------------------------------------------------------------
    // context macros, lane first

    logic [127:0] ctx_rdata [3];
    logic [2:0]   lane_select;

    assign lane_select = claim_now & {3{!init_active}};

    logic         context_en    [3];
    logic         context_we    [3];
    logic [7:0]   context_addr  [3];
    logic [127:0] context_wdata [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            if (lane_select[k]) begin
                context_en[k]    = lane_ctx_en;
                context_we[k]    = lane_ctx_we;
                context_addr[k]  = lane_ctx_addr;
                context_wdata[k] = lane_ctx_wdata;
            end else begin
                context_en[k]    = init_active | ctx_en[k];
                context_we[k]    = init_active | ctx_we;
                context_addr[k]  = init_active ? init_addr : ctx_addr;
                context_wdata[k] = ctx_wdata[k] & {128{!init_active}};
            end
        end
    end

    sram_sp_256x128 u_context0 (
        .clk   (clk),
        .en    (context_en[0]),
        .we    (context_we[0]),
        .addr  (context_addr[0]),
        .wdata (context_wdata[0]),
        .rdata (ctx_rdata[0])
    );

    sram_sp_256x128 u_context1 (
        .clk   (clk),
        .en    (context_en[1]),
        .we    (context_we[1]),
        .addr  (context_addr[1]),
        .wdata (context_wdata[1]),
        .rdata (ctx_rdata[1])
    );

    sram_sp_256x128 u_context2 (
        .clk   (clk),
        .en    (context_en[2]),
        .we    (context_we[2]),
        .addr  (context_addr[2]),
        .wdata (context_wdata[2]),
        .rdata (ctx_rdata[2])
    );

    always_comb begin
        lane_ctx_rdata = 128'd0;
        for (int k = 0; k < 3; k++) begin
            lane_ctx_rdata = lane_ctx_rdata | (ctx_rdata[k] & {128{lane_reading[k]}});
        end
    end

    // ------------------------------------------------------------------
    // configuration macros: a read per walk step, register accesses between

    logic [2:0]  cfg_en;
    logic        cfg_we;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata_held;
    logic [31:0] config_rdata [3];

    // what the read returns: 1 walk step, 2 register read, 3 status read
    logic [1:0]  cfg_kind;
    logic [1:0]  cfg_data_kind;
    logic [1:0]  ring_slot;
    logic [1:0]  ring_data_slot;

    logic        cfg_busy;
    logic        cfg_done;
    logic        cfg_start;
    logic [1:0]  cfg_third;
    logic        cfg_write_ack;

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_en   <= 3'b000;
            cfg_kind <= 2'd0;
        end else if (issue && issue_real) begin
            cfg_en   <= 3'b111;
            cfg_kind <= 2'd1;
        end else if (cfg_start) begin
            cfg_en   <= 3'b001 << cfg_slot[9:8];
            cfg_kind <= cfg_write ? 2'd0 : 2'd2;
        end else if (sts_start) begin
            cfg_en   <= 3'b001 << sts_slot[9:8];
            cfg_kind <= 2'd3;
        end else begin
            cfg_en   <= 3'b000;
            cfg_kind <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue && issue_real) begin
            cfg_we    <= 1'b0;
            cfg_addr  <= issue_pos;
            ring_slot <= issue_pos[1:0];
        end else if (cfg_start) begin
            cfg_we         <= cfg_write;
            cfg_addr       <= cfg_slot[7:0];
            cfg_wdata_held <= cfg_wdata;
        end else if (sts_start) begin
            cfg_we   <= 1'b0;
            cfg_addr <= sts_slot[7:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_data_kind <= 2'd0;
        end else begin
            cfg_data_kind <= cfg_kind;
        end
        ring_data_slot <= ring_slot;
    end

    logic [31:0] cfg_macro_wdata;

    assign cfg_macro_wdata = cfg_wdata_held & {32{!init_active}};

    sram_sp_256x32 u_config0 (
        .clk   (clk),
        .en    (init_active | cfg_en[0]),
        .we    (init_active | cfg_we),
        .addr  (init_active ? init_addr : cfg_addr),
        .wdata (cfg_macro_wdata),
        .rdata (config_rdata[0])
    );

    sram_sp_256x32 u_config1 (
        .clk   (clk),
        .en    (init_active | cfg_en[1]),
        .we    (init_active | cfg_we),
        .addr  (init_active ? init_addr : cfg_addr),
        .wdata (cfg_macro_wdata),
        .rdata (config_rdata[1])
    );

    sram_sp_256x32 u_config2 (
        .clk   (clk),
        .en    (init_active | cfg_en[2]),
        .we    (init_active | cfg_we),
        .addr  (init_active ? init_addr : cfg_addr),
        .wdata (cfg_macro_wdata),
        .rdata (config_rdata[2])
    );

    // The read for a step returns two cycles after its issue, when the walk
    // may have held, so it waits in a ring of four indexed by position and is
    // taken at stage 2.
    logic [CFG_WIDTH-1:0] ring [4][3];

    always_ff @(posedge clk) begin
        if (cfg_data_kind == 2'd1) begin
            for (int k = 0; k < 3; k++) begin
                ring[ring_data_slot][k] <= config_rdata[k][CFG_WIDTH-1:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // overhead queue

    logic        queue_rd_en;
    logic [6:0]  queue_rd_addr;
    logic [1:0]  queue_rd_third;
    logic        queue_data;
    logic [1:0]  queue_data_third;
    logic [63:0] queue_rdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_rd_en <= 1'b0;
            queue_data  <= 1'b0;
        end else begin
            queue_rd_en <= queue_access;
            queue_data  <= queue_rd_en;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_access) begin
            queue_rd_addr  <= walk_base + {sched_third, sched_queue_word[4:0]};
            queue_rd_third <= sched_third;
        end
        queue_data_third <= queue_rd_third;
    end

    sram_rf_128x64 u_queue (
        .clk     (clk),
        .rd_en   (queue_rd_en),
        .rd_addr (queue_rd_addr),
        .rd_data (queue_rdata),
        .wr_en   (init_active | lane_q_wr),
        .wr_addr (init_active ? init_addr[6:0] : queue_write_pointer),
        .wr_data (lane_q_data & {64{!init_active}})
    );

    // ------------------------------------------------------------------
    // page slots and queued bytes

    logic [47:0]  slot_field [3];
    logic [47:0]  slot_field_next [3];
    logic [23:0]  queue_byte;
    logic [383:0] slot_capture [3];
    logic [2:0]   slot_step;
    logic [2:0]   slot_half;
    logic         snapshot_walk;

    // page S of third k sits in macro (k+2) mod 3
    assign snapshot_walk   = walk_kind[J1] | walk_kind[B3];
    assign slot_capture[0] = snapshot_walk ? {ctx_rdata[1], ctx_rdata[0], ctx_rdata[2]} : {ctx_rdata[2], ctx_rdata[1], ctx_rdata[0]};
    assign slot_capture[1] = {ctx_rdata[2], ctx_rdata[1], ctx_rdata[0]};
    assign slot_capture[2] = {ctx_rdata[2], ctx_rdata[1], ctx_rdata[0]};

    // Stage at which each slot's fields are taken. The choice of stage and
    // the half are registered: each register takes the value that the choice
    // will have in the next cycle, from the inputs of walk_kind and of the
    // stage registers, so that the half select and the step enable of a slot
    // start at a flop instead of behind the walk kind's decode (its 768 loads
    // a slot made that decode the longest path of the partition).
    logic [4:0] walk_kind_d;
    logic [7:0] stage_pos_d [STAGES];
    logic [STAGES-1:0] stage_valid_d;
    logic [2:0] slot_valid_q;
    logic [2:0] slot_half_q;

    assign walk_kind_d = walk_start ? pending_kind[0] : walk_kind;

    always_comb begin
        stage_valid_d = stage_valid;
        if (rst) begin
            stage_valid_d = '0;
        end else if (advance) begin
            stage_valid_d = walk_ending ? '0 : {stage_valid[STAGES-2:0], issue_real};
        end
        stage_pos_d[0] = advance ? issue_pos : stage_pos[0];
        for (int i = 1; i < STAGES; i++) begin
            stage_pos_d[i] = advance ? stage_pos[i-1] : stage_pos[i];
        end
    end

    always_ff @(posedge clk) begin
        slot_valid_q[0] <= stage_valid_d[EARLY];
        slot_half_q[0]  <= stage_pos_d[EARLY][3];
        if (walk_kind_d[N1]) begin
            slot_valid_q[1] <= stage_valid_d[LATE];
            slot_half_q[1]  <= stage_pos_d[LATE][3];
        end else begin
            slot_valid_q[1] <= stage_valid_d[EARLY];
            slot_half_q[1]  <= stage_pos_d[EARLY][3];
        end
        case (1'b1)
            walk_kind_d[B3]: begin
                slot_valid_q[2] <= stage_valid_d[5];
                slot_half_q[2]  <= stage_pos_d[5][3];
            end
            walk_kind_d[C2]: begin
                slot_valid_q[2] <= stage_valid_d[4];
                slot_half_q[2]  <= stage_pos_d[4][3];
            end
            default: begin
                slot_valid_q[2] <= stage_valid_d[LATE];
                slot_half_q[2]  <= stage_pos_d[LATE][3];
            end
        endcase
    end

    assign slot_step = {3{advance}} & slot_valid_q;
    assign slot_half = slot_half_q;

    for (genvar j = 0; j < 3; j++) begin : g_slot
        engine_page_slot u_slot (
            .clk          (clk),
            .capture      (ctx_data && ctx_data_target == 2'(j)),
            .capture_half (ctx_data_half),
            .capture_data (slot_capture[j]),
            .step         (slot_step[j]),
            .step_half    (slot_half[j]),
            .field        (slot_field[j]),
            .field_next   (slot_field_next[j]),
            .word_half    (ctx_half),
            .word         (write_word[j])
        );
    end

    engine_queue_slot u_queue_slot (
        .clk          (clk),
        .capture      ({3{queue_data}} & (3'b001 << queue_data_third)),
        .capture_data (queue_rdata),
        .step         (advance & stage_present[EARLY]),
        .load         (stage_pos[EARLY][2:0] == 3'd7),
        .received     (queue_byte)
    );

    // ------------------------------------------------------------------
    // stage 2: configuration of the step

    logic [CFG_WIDTH-1:0] step_config [3];

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int k = 0; k < 3; k++) begin
                step_config[k] <= ring[stage_pos[2][1:0]][k];
            end
        end
    end

    // The bank's read mux sits between this register and the B3 check.
    always_ff @(posedge clk) begin
        if (advance && walk_kind[B3]) begin
            for (int k = 0; k < 3; k++) begin
                acc_rd_index[7 * k +: 7] <= ring[stage_pos[2][1:0]][k][9:3];
            end
        end
    end

    // ------------------------------------------------------------------
    // stage 3: configuration fields

    logic [2:0] head;
    logic [1:0] path_type   [3];
    logic [6:0] acc_entry   [3];
    logic [2:0] b3_off;
    logic [7:0] c2_expected [3];
    logic [1:0] tc_mode     [3];
    logic [2:0] tim_enable;
    logic [2:0] tc_tim_enable;
    logic [2:0] ais_force;
    logic [2:0] ais_auto;
    logic [2:0] g1_insert;
    logic [2:0] tc_rdi_send;
    logic [2:0] tc_odi_send;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            head[k]          = path_head(step_config[k][2:0], k);
            path_type[k]     = step_config[k][1:0];
            acc_entry[k]     = step_config[k][9:3];
            b3_off[k]        = step_config[k][10];
            c2_expected[k]   = step_config[k][18:11];
            tc_mode[k]       = step_config[k][20:19];
            tim_enable[k]    = step_config[k][21];
            tc_tim_enable[k] = step_config[k][22];
            ais_force[k]     = step_config[k][23];
            ais_auto[k]      = step_config[k][24];
            g1_insert[k]     = step_config[k][25];
            tc_rdi_send[k]   = step_config[k][26];
            tc_odi_send[k]   = step_config[k][27];
        end
    end

    // ------------------------------------------------------------------
    // trace answers

    logic                answer_take;
    logic [8:0]          answer_arrival;
    logic [8:0]          answer;
    logic                answer_waiting;
    logic                trc_rsp_valid_in;
    logic [2:0]          trc_rsp_match_in;
    logic [23:0]         trc_rsp_byte_in;
    logic [LATE:EARLY+1] stage_asked;

    always_ff @(posedge clk) begin
        if (rst) begin
            trc_rsp_valid_in <= 1'b0;
        end else begin
            trc_rsp_valid_in <= trc_rsp_valid;
        end
        trc_rsp_match_in <= trc_rsp_match;
        trc_rsp_byte_in  <= trc_rsp_byte;
    end

    // Only the pair of TC-APId bits for the frame being prepared is kept.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic [7:0] expected;
            expected = trc_rsp_byte_in[8 * k +: 8];
            answer_arrival[3 * k]          = trc_rsp_match_in[k];
            answer_arrival[3 * k + 1 +: 2] = expected[6 - 2 * walk_send_pair +: 2];
        end
    end

    assign answer_take = advance & stage_valid[LATE] & stage_asked[LATE];

    engine_trace_fifo #(
        .WIDTH (9)
    ) u_trace_fifo (
        .clk         (clk),
        .rst         (rst),
        .arrive      (trc_rsp_valid_in),
        .arrive_data (answer_arrival),
        .take        (answer_take),
        .head        (answer),
        .waiting     (answer_waiting)
    );

    // ------------------------------------------------------------------
    // per-third units

    logic [47:0] j1_trace_next;
    logic [2:0]  j1_request;
    logic [11:0] j1_request_index;
    logic [47:0] j1_path_next;

    logic [47:0] label_next;
    logic [47:0] label_counts_next;
    logic [47:0] label_path_next;
    logic [8:0]  label_defects_old;
    logic [8:0]  label_defects_new;
    logic [2:0]  label_ais_cause;

    logic [47:0] tc_frame_next;
    logic [2:0]  tc_request;
    logic [11:0] tc_request_index;
    logic [23:0] tc_request_byte;
    logic [47:0] tc_status_next;
    logic [11:0] tc_errors;
    logic [2:0]  tc_n1_insert;
    logic [2:0]  tc_n1_clear;
    logic [11:0] tc_n1_low;
    logic [8:0]  tc_defects_old;
    logic [8:0]  tc_defects_new;

    logic [11:0] b3_violations;

    for (genvar k = 0; k < 3; k++) begin : g_third
        engine_j1_unit u_j1 (
            .clk           (clk),
            .advance       (advance),
            .active        (head[k] & tim_enable[k]),
            .trace_start   (slot_field[0][16 * k + 15]),
            .trace         (slot_field[1][16 * k +: 16]),
            .trace_next    (j1_trace_next[16 * k +: 16]),
            .request       (j1_request[k]),
            .request_index (j1_request_index[4 * k +: 4]),
            .match         (answer[3 * k]),
            .path          (slot_field[2][16 * k +: 16]),
            .path_next     (j1_path_next[16 * k +: 16])
        );

        engine_label_unit u_label (
            .clk         (clk),
            .advance     (advance),
            .head        (head[k]),
            .received    (queue_byte[8 * k +: 8]),
            .expected    (c2_expected[k]),
            .label       (slot_field[0][16 * k +: 16]),
            .counts      (slot_field[1][16 * k +: 16]),
            .label_next  (label_next[16 * k +: 16]),
            .counts_next (label_counts_next[16 * k +: 16]),
            .path        (slot_field[2][16 * k +: 16]),
            .path_next   (label_path_next[16 * k +: 16]),
            .defects_old (label_defects_old[3 * k +: 3]),
            .defects_new (label_defects_new[3 * k +: 3]),
            .ais_cause   (label_ais_cause[k])
        );

        tc_unit u_tc (
            .clk              (clk),
            .advance          (advance),
            .head             (head[k]),
            .mode             (tc_mode[k]),
            .tim_enable       (tc_tim_enable[k]),
            .rdi_send         (tc_rdi_send[k]),
            .odi_send         (tc_odi_send[k]),
            .received         (queue_byte[8 * k +: 8]),
            .frame_state      (slot_field[0][16 * k +: 15]),
            .send_frame       (walk_send_frame),
            .frame_gap        (walk_frame_gap),
            .frame_lost       (frames_since_loss != 2'd0),
            .frame_state_next (tc_frame_next[16 * k +: 16]),
            .request          (tc_request[k]),
            .request_index    (tc_request_index[4 * k +: 4]),
            .request_byte     (tc_request_byte[8 * k +: 8]),
            .status           (slot_field[1][16 * k +: 16]),
            .violations       (slot_field[2][16 * k + 9 +: 4]),
            .violations_valid (slot_field[2][16 * k + 15]),
            .match            (answer[3 * k]),
            .expected_bits    (answer[3 * k + 1 +: 2]),
            .status_next      (tc_status_next[16 * k +: 16]),
            .errors           (tc_errors[4 * k +: 4]),
            .n1_insert        (tc_n1_insert[k]),
            .n1_clear         (tc_n1_clear[k]),
            .n1_low           (tc_n1_low[4 * k +: 4]),
            .defects_old      (tc_defects_old[3 * k +: 3]),
            .defects_new      (tc_defects_new[3 * k +: 3])
        );
    end

    // ------------------------------------------------------------------
    // B3 walk: check, REI-P and RDI-P for G1, IEC of originated TCs

    logic [2:0] b3_check;
    logic [2:0] b3_from_accumulator;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            b3_from_accumulator[k] = path_type[k] == 2'd3;
            b3_check[k]            = head[k] & !compare_skipped & !(b3_from_accumulator[k] & b3_off[k]);
        end
    end

    engine_b3_check u_b3_check (
        .clk              (clk),
        .advance          (advance),
        .partial          ({slot_field[0][39:32], slot_field[0][23:16], slot_field[0][7:0]}),
        .received         (queue_byte),
        .accumulated      (acc_rd_data),
        .merge            (path_type[0] == 2'd2),
        .check            (b3_check),
        .from_accumulator (b3_from_accumulator),
        .violations       (b3_violations)
    );

    // carried to stage 5, where the insert page is read
    localparam int CARRY_VC_AIS    = 5;
    localparam int CARRY_HEAD      = 4;
    localparam int CARRY_CHECKED   = 3;
    localparam int CARRY_G1_INSERT = 2;
    localparam int CARRY_ORIGINATE = 1;
    localparam int CARRY_RDI       = 0;

    logic [5:0] b3_carry [2][3];

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int k = 0; k < 3; k++) begin
                b3_carry[0][k] <= {slot_field[1][16 * k], head[k], b3_check[k], g1_insert[k], tc_mode[k] == 2'd3,
                                   slot_field[1][16 * k] | slot_field[1][16 * k + 1] | slot_field[1][16 * k + 3]};
                b3_carry[1][k] <= b3_carry[0][k];
            end
        end
    end

    // Bit 15 of the insert field tells the row 9 walk that this frame's
    // compare was made for the slot. The lane ignores it. A slot that is no
    // head keeps the N1 bits, which belong to the row 9 walk. An originating
    // head with VC-AIS sends IEC 1110 (incoming AIS) whatever its count.
    logic [47:0] b3_insert_next;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic [8:0] old;
            logic [3:0] count;
            logic [3:0] iec;
            logic [5:0] carry;
            old   = slot_field[2][16 * k +: 9];
            count = b3_violations[4 * k +: 4];
            carry = b3_carry[1][k];
            iec   = carry[CARRY_VC_AIS] ? 4'b1110 : (count == 4'd0) ? 4'b1001 : count;
            if (!carry[CARRY_HEAD]) begin
                b3_insert_next[16 * k +: 16] = {7'd0, old};
            end else begin
                b3_insert_next[16 * k +: 16] = {carry[CARRY_CHECKED], carry[CARRY_G1_INSERT], carry[CARRY_RDI], count, old[8],
                                                carry[CARRY_ORIGINATE] ? iec : old[7:4], old[3:0]};
            end

            // The lane takes g1_rdi or g1_ins as the head flag, which keeps the
            // compensation of the slot.
            if (carry[CARRY_HEAD] && !carry[CARRY_G1_INSERT]) begin
                b3_insert_next[16 * k + 13] = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // C2 walk: AIS decisions one step after the label
    //
    // Each head's decision goes into bit 11 of its path field, and an STS-Nc
    // head's also into its accumulator entry. No flag is written here, so a
    // frame lost between rows 3 and 4 leaves the next flags of every path as
    // the last row 4 walk wrote them.

    logic [1:0] c2_type  [3];
    logic [6:0] c2_entry [3];
    logic [2:0] c2_head;
    logic [2:0] c2_force;
    logic [2:0] c2_auto;

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int k = 0; k < 3; k++) begin
                c2_type[k]   <= path_type[k];
                c2_entry[k]  <= acc_entry[k];
                c2_head[k]   <= head[k];
                c2_force[k]  <= ais_force[k];
                c2_auto[k]   <= ais_auto[k];
            end
        end
    end

    logic [2:0]  ais_decision;
    logic [47:0] c2_path_next;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            ais_decision[k] = c2_head[k] & (c2_force[k] | (c2_auto[k] & label_ais_cause[k]));
            c2_path_next[16 * k +: 16]      = label_path_next[16 * k +: 16];
            c2_path_next[16 * k + AIS_NEXT] = ais_decision[k];
        end
    end

    // STS-Nc decisions by accumulator entry, cleared as each C2 walk starts
    // so that an entry with no head decides no AIS
    logic [ACC_PATHS-1:0] path_ais;

    always_ff @(posedge clk) begin
        if (rst) begin
            path_ais <= '0;
        end else if (walk_start && pending_kind[0][C2]) begin
            path_ais <= '0;
        end else if (advance && walk_kind[C2] && stage_valid[4]) begin
            for (int k = 0; k < 3; k++) begin
                for (int e = 0; e < ACC_PATHS; e++) begin
                    if (c2_type[k] == 2'd3 && c2_head[k] && c2_entry[k] == 7'(e)) begin
                        path_ais[e] <= ais_decision[k];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // G1 walk: RDI-P and the next AIS flag of every slot

    logic [47:0] rdi_path_next;
    logic [2:0]  g1_decision;
    logic [2:0]  g1_entry_ais;
    logic [2:0]  g1_ais_value;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic [15:0] path;
            logic        received;
            logic [2:0]  count;
            path     = slot_field[1][16 * k +: 16];
            received = queue_byte[8 * k + 3];
            count    = path[10:8];
            rdi_path_next[16 * k +: 16] = path;
            if (!head[k]) begin
                rdi_path_next[16 * k + 4]      = 1'b0;
                rdi_path_next[16 * k + 8 +: 3] = 3'd0;
            end else if (received == path[4]) begin
                rdi_path_next[16 * k + 8 +: 3] = 3'd0;
            end else if (count == 3'd4) begin
                rdi_path_next[16 * k + 4]      = received;
                rdi_path_next[16 * k + 8 +: 3] = 3'd0;
            end else begin
                rdi_path_next[16 * k + 8 +: 3] = count + 3'd1;
            end
            g1_decision[k]  = path[AIS_NEXT];
            g1_entry_ais[k] = 1'b0;
            for (int e = 0; e < ACC_PATHS; e++) begin
                if (acc_entry[k] == 7'(e)) begin
                    g1_entry_ais[k] = path_ais[e];
                end
            end
        end
    end

    // A refused STS-Nc head keeps its own decision and its members get none.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            case (path_type[k])
                2'd1:    g1_ais_value[k] = g1_decision[k];
                2'd2:    g1_ais_value[k] = (path_type[0] == 2'd2) & g1_decision[0];
                2'd3:    g1_ais_value[k] = b3_off[k] ? head[k] & g1_decision[k] : g1_entry_ais[k];
                default: g1_ais_value[k] = 1'b0;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // new fields of the pages

    // N1 walk: next frame's N1 insertion
    logic [47:0] n1_insert_next;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            n1_insert_next[16 * k +: 16] = {slot_field[2][16 * k + 9 +: 7], tc_n1_insert[k], slot_field[2][16 * k +: 8]};
            if (tc_n1_clear[k]) begin
                n1_insert_next[16 * k +: 8] = 8'h00;
            end else if (tc_n1_insert[k]) begin
                n1_insert_next[16 * k +: 4] = tc_n1_low[4 * k +: 4];
            end
        end
    end

    // Read-only pages take back their own field.
    always_comb begin
        case (1'b1)
            walk_kind[C2]: slot_field_next[0] = label_next;
            walk_kind[N1]: slot_field_next[0] = tc_frame_next;
            default:       slot_field_next[0] = slot_field[0];
        endcase
        case (1'b1)
            walk_kind[J1]: slot_field_next[1] = j1_trace_next;
            walk_kind[C2]: slot_field_next[1] = label_counts_next;
            walk_kind[G1]: slot_field_next[1] = rdi_path_next;
            walk_kind[N1]: slot_field_next[1] = tc_status_next;
            default:       slot_field_next[1] = slot_field[1];
        endcase
        case (1'b1)
            walk_kind[J1]: slot_field_next[2] = j1_path_next;
            walk_kind[B3]: slot_field_next[2] = b3_insert_next;
            walk_kind[C2]: slot_field_next[2] = c2_path_next;
            default:       slot_field_next[2] = n1_insert_next;
        endcase
    end

    // ------------------------------------------------------------------
    // trace requests, leaving stage 3

    logic       trace_walk;
    logic [2:0] request_enable;

    assign trace_walk     = walk_kind[J1] | walk_kind[N1];
    assign request_enable = walk_kind[J1] ? j1_request : tc_request;

    always_ff @(posedge clk) begin
        if (rst) begin
            trc_req     <= 1'b0;
            stage_asked <= '0;
        end else if (advance) begin
            trc_req     <= trace_walk & stage_valid[EARLY] & (|request_enable);
            stage_asked <= {stage_asked[LATE-1:EARLY+1], trace_walk & stage_valid[EARLY] & (|request_enable)};
        end else begin
            trc_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && trace_walk && stage_valid[EARLY]) begin
            trc_pos   <= stage_pos[EARLY];
            trc_en    <= request_enable;
            trc_kind  <= {3{walk_kind[N1]}};
            trc_index <= walk_kind[J1] ? j1_request_index : tc_request_index;
            trc_byte  <= walk_kind[J1] ? {slot_field[0][47:40], slot_field[0][31:24], slot_field[0][15:8]} : tc_request_byte;
        end
    end

    // ------------------------------------------------------------------
    // accumulator additions of the J1 walk, leaving stage 3

    always_ff @(posedge clk) begin
        if (rst) begin
            acc_clear  <= 1'b0;
            acc_add_en <= 3'b000;
        end else begin
            acc_clear <= walk_start & pending_kind[0][J1];
            for (int k = 0; k < 3; k++) begin
                acc_add_en[k] <= advance & walk_kind[J1] & stage_valid[EARLY] & (path_type[k] == 2'd3) & !b3_off[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance && walk_kind[J1] && stage_valid[EARLY]) begin
            for (int k = 0; k < 3; k++) begin
                acc_add_index[7 * k +: 7] <= acc_entry[k];
                acc_add_data[8 * k +: 8]  <= slot_field[0][16 * k +: 8];
            end
        end
    end

    // ------------------------------------------------------------------
    // next AIS flags: G1 walk leaving stage 3

    logic ais_g1;
    logic ais_write;

    assign ais_g1    = advance & walk_kind[G1] & stage_valid[EARLY];
    assign ais_wr_en = {3{ais_write}};

    always_ff @(posedge clk) begin
        if (rst) begin
            ais_write <= 1'b0;
        end else begin
            ais_write <= ais_g1;
        end
    end

    always_ff @(posedge clk) begin
        if (ais_g1) begin
            ais_wr_pos   <= stage_pos[EARLY];
            ais_wr_value <= g1_ais_value;
        end
    end

    // ------------------------------------------------------------------
    // counter increments: B3 walk leaving stage 5, N1 walk leaving stage 8

    logic count_b3;
    logic count_tc;

    assign count_b3 = advance & walk_kind[B3] & stage_valid[5];
    assign count_tc = advance & walk_kind[N1] & stage_valid[LATE];

    always_ff @(posedge clk) begin
        if (rst) begin
            cnt_inc_en <= 3'b000;
        end else begin
            for (int k = 0; k < 3; k++) begin
                cnt_inc_en[k] <= (count_b3 & (b3_violations[4 * k +: 4] != 4'd0))
                               | (count_tc & (tc_errors[4 * k +: 4] != 4'd0));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (count_b3) begin
            cnt_inc_pos   <= stage_pos[5];
            cnt_inc_tc    <= 1'b0;
            cnt_inc_value <= b3_violations;
        end else if (count_tc) begin
            cnt_inc_pos   <= stage_pos[LATE];
            cnt_inc_tc    <= 1'b1;
            cnt_inc_value <= tc_errors;
        end
    end

    // ------------------------------------------------------------------
    // defect changes

    logic [2:0] defect_old [8];
    logic [2:0] defect_new [8];
    logic       report;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            defect_old[t] = 3'b000;
            defect_new[t] = 3'b000;
        end
        for (int k = 0; k < 3; k++) begin
            case (1'b1)
                walk_kind[J1]: begin
                    defect_old[3][k] = slot_field[2][16 * k + 3];
                    defect_new[3][k] = j1_path_next[16 * k + 3];
                end
                walk_kind[C2]: begin
                    for (int t = 0; t < 3; t++) begin
                        defect_old[t][k] = label_defects_old[3 * k + t];
                        defect_new[t][k] = label_defects_new[3 * k + t];
                    end
                end
                walk_kind[G1]: begin
                    defect_old[4][k] = slot_field[1][16 * k + 4];
                    defect_new[4][k] = rdi_path_next[16 * k + 4];
                end
                walk_kind[N1]: begin
                    for (int t = 0; t < 3; t++) begin
                        defect_old[5 + t][k] = tc_defects_old[3 * k + t];
                        defect_new[5 + t][k] = tc_defects_new[3 * k + t];
                    end
                end
                default: ;
            endcase
        end
    end

    always_comb begin
        case (1'b1)
            walk_kind[J1]: report = stage_valid[LATE];
            walk_kind[C2]: report = stage_valid[4];
            walk_kind[G1]: report = stage_valid[EARLY];
            walk_kind[N1]: report = stage_valid[LATE];
            default:       report = 1'b0;
        endcase
    end

    logic [15:0] raised;
    logic [15:0] cleared;

    always_comb begin
        for (int t = 0; t < 8; t++) begin
            raised[2 * t +: 2]  = count_three(defect_new[t] & ~defect_old[t]);
            cleared[2 * t +: 2] = count_three(defect_old[t] & ~defect_new[t]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            dfc_valid <= 1'b0;
        end else begin
            dfc_valid <= advance & report & (|{raised, cleared});
        end
    end

    always_ff @(posedge clk) begin
        if (advance && report) begin
            dfc_up   <= raised;
            dfc_down <= cleared;
        end
    end

    // ------------------------------------------------------------------
    // configuration register access

    // Register accesses use the macros only while no walk runs or waits.
    assign registers_busy = cfg_busy | sts_busy;

    logic macros_free;

    assign macros_free = !walk_active & (pending_count == 2'd0) & init_done;
    assign cfg_start   = cfg_req & !cfg_busy & !cfg_done & !sts_busy & macros_free;

    // The request stays up through the cycle of its answer, so the access
    // is marked done on the answer's own edge to avoid starting it again.
    logic cfg_finish;

    assign cfg_finish = cfg_write_ack | (cfg_data_kind == 2'd2);

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_busy      <= 1'b0;
            cfg_done      <= 1'b0;
            cfg_ack       <= 1'b0;
            cfg_write_ack <= 1'b0;
        end else begin
            cfg_write_ack <= cfg_start & cfg_write;
            cfg_ack       <= cfg_finish;
            if (cfg_start) begin
                cfg_busy <= 1'b1;
            end else if (cfg_finish) begin
                cfg_busy <= 1'b0;
            end
            if (cfg_finish) begin
                cfg_done <= 1'b1;
            end else if (!cfg_req) begin
                cfg_done <= 1'b0;
            end
        end
    end

    // A write lands only between walks, so it never meets a walk start.
    always_ff @(posedge clk) begin
        if (rst) begin
            config_written <= 1'b0;
        end else if (cfg_start && cfg_write) begin
            config_written <= 1'b1;
        end else if (walk_start && pending_kind[0][J1]) begin
            config_written <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_start) begin
            cfg_third <= cfg_slot[9:8];
        end
        if (cfg_data_kind == 2'd2) begin
            cfg_rdata <= config_rdata[cfg_third];
        end else if (cfg_write_ack) begin
            cfg_rdata <= 32'd0;
        end
    end

    // ------------------------------------------------------------------
    // slot status read

    logic [15:0] sts_field [4];
    logic [2:0]  sts_type_head;
    logic [1:0]  sts_mode;

    assign sts_start = sts_req & !sts_busy & !sts_done & !cfg_req & !cfg_busy & macros_free;

    always_ff @(posedge clk) begin
        if (rst) begin
            sts_busy     <= 1'b0;
            sts_done     <= 1'b0;
            sts_ack      <= 1'b0;
            sts_issued   <= 3'd0;
            sts_captured <= 3'd0;
        end else begin
            sts_ack <= 1'b0;
            if (sts_start) begin
                sts_busy     <= 1'b1;
                sts_issued   <= 3'd0;
                sts_captured <= 3'd0;
            end else if (sts_busy) begin
                if (sts_issue) begin
                    sts_issued <= sts_issued + 3'd1;
                end
                if (ctx_data && ctx_data_target == TARGET_STATUS) begin
                    sts_captured <= sts_captured + 3'd1;
                end
                if (sts_captured == 3'd4) begin
                    sts_busy <= 1'b0;
                    sts_ack  <= 1'b1;
                end
            end
            if (sts_busy && sts_captured == 3'd4) begin
                sts_done <= 1'b1;
            end else if (!sts_req) begin
                sts_done <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sts_start) begin
            sts_third <= sts_slot[9:8];
            sts_pos   <= sts_slot[7:0];
        end
        if (ctx_data && ctx_data_target == TARGET_STATUS) begin
            sts_field[sts_captured[1:0]] <= ctx_rdata[sts_third][16 * sts_pos[2:0] +: 16];
        end
        if (cfg_data_kind == 2'd3) begin
            sts_type_head <= config_rdata[sts_third][2:0];
            sts_mode      <= config_rdata[sts_third][20:19];
        end
    end

    // SLOT_STATUS as the interface description gives it
    logic [6:0] status_frame_number;
    logic       status_head;
    logic       status_sink;
    logic       status_ltc;

    assign status_frame_number = sts_field[2][6:0];
    assign status_head         = path_head(sts_type_head, int'(sts_third));
    assign status_sink         = status_head & ((sts_mode == 2'd1) | (sts_mode == 2'd2));
    assign status_ltc          = (status_frame_number != 7'd0) & (status_frame_number <= 7'd8);

    logic [31:0] status_word;

    always_comb begin
        status_word = 32'd0;
        if (status_head) begin
            status_word[4:0]   = sts_field[0][4:0];
            status_word[23:16] = sts_field[1][7:0];
        end
        if (status_sink) begin
            status_word[5]    = status_ltc;
            status_word[11:6] = sts_field[3][5:0];
            status_word[12]   = sts_field[2][15];
        end
    end

    always_ff @(posedge clk) begin
        if (sts_busy && sts_captured == 3'd4) begin
            sts_rdata <= status_word;
        end
    end

    // ------------------------------------------------------------------
    // clock gate request

    assign busy = init_active | walk_active | (pending_count != 2'd0) | cfg_busy | cfg_ack | sts_busy | sts_ack
                | trc_req | dfc_valid | (|cnt_inc_en) | (|acc_add_en) | acc_clear | ais_write;

    // ------------------------------------------------------------------
    // checks

    function automatic logic in_run(input logic [6:0] address, input logic [6:0] base);
        logic [6:0] offset;
        offset = address - base;
        return offset < 7'd96;
    endfunction

    // Checks wait until the reset has been high at two edges in a row:
    // gate-level runs start every register at a random value, the reset
    // synchronizer's too, so at the first edges the reset can read high
    // once and then low while the state is still random. The initial values
    // are for simulation; only the checks read these registers.
    logic rst_before = 1'b0;
    logic checks_on = 1'b0;
    always_ff @(posedge clk) begin
        rst_before <= rst;
        if (rst && rst_before) begin
            checks_on <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && checks_on && init_done) begin
            for (int k = 0; k < 3; k++) begin
                assert (claim_now[k] == (lane_ctx_en && lane_ctx_macro == 2'(k)));
                assert (!(claim_now[k] && ctx_en[k]));
            end
            assert (!(lane_run_end && (|run_kind) && pending_count == 2'd2));
            if (lane_q_wr && walk_active && !walk_kind[J1]) begin
                assert (!in_run(queue_write_pointer, walk_base));
            end
            if (advance && walk_ending) begin
                assert (!answer_waiting);
            end
        end
    end

endmodule
