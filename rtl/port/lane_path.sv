// Six-stage lane of one port, with the frame checks, the B3 rewrite, the G1
// and N1 insertion and path AIS. Every word leaves exactly six cycles after it
// arrives, whatever the frame state. Only live words (valid, in a good frame,
// after initialization) are rewritten or update the partials, compensation,
// page S and queue. Page I is read in stage 3 and page S written in stage 5,
// each claimed from the engine one cycle ahead.
module lane_path (
    input  logic         clk,
    input  logic         rst,

    // ingress pins
    input  logic         ing_valid,
    input  logic         ing_sof,
    input  logic         ing_toh,
    input  logic         ing_poh,
    input  logic [63:0]  ing_data,

    // egress pins
    output logic         egr_valid,
    output logic         egr_sof,
    output logic         egr_toh,
    output logic         egr_poh,
    output logic [63:0]  egr_data,

    // frame events
    input  logic         fsync,
    output logic         ev_malformed,
    output logic         ev_missing,
    output logic         busy,

    // initialization walk
    input  logic         init_active,
    input  logic [7:0]   init_addr,
    input  logic         init_done,

    // context macros, through the engine
    output logic [2:0]   lane_ctx_claim,
    output logic         lane_ctx_en,
    output logic         lane_ctx_we,
    output logic [1:0]   lane_ctx_macro,
    output logic [7:0]   lane_ctx_addr,
    output logic [127:0] lane_ctx_wdata,
    input  logic [127:0] lane_ctx_rdata,

    // overhead queue and run reports
    output logic         lane_q_wr,
    output logic [63:0]  lane_q_data,
    output logic         lane_run_end,
    output logic [3:0]   lane_run_row,
    output logic         lane_frame_start,
    output logic         lane_frame_count,
    output logic         lane_frame_discard,

    // next AIS flags from the engine
    input  logic [2:0]   ais_wr_en,
    input  logic [7:0]   ais_wr_pos,
    input  logic [2:0]   ais_wr_value,
    input  logic         ais_walk,

    // B3 parity
    output logic [6:0]   parity_read_group,
    output logic         partial_read,
    output logic         compensation_read,
    output logic [6:0]   parity_update_group,
    output logic [63:0]  parity_update_data,
    output logic         partial_update,
    output logic         partial_restart,
    output logic         compensation_update,
    output logic [63:0]  compensation_delta,
    input  logic [63:0]  partial_old,
    input  logic [63:0]  compensation_old
);

    // Page I field of one slot: bits 7:0 n1_out, 8 n1_ins, 12:9 g1_rei,
    // 13 g1_rdi, 14 g1_ins, 15 unused. Zero means no insertion. The row 2
    // walk sets g1_rdi for a path head without G1 insertion, so a slot with
    // both bits 13 and 14 clear is no path head.
    localparam int N1_INS = 8;
    localparam int G1_REI = 9;
    localparam int G1_RDI = 13;
    localparam int G1_INS = 14;

    // stage 1: ingress register

    logic        s1_valid;
    logic        s1_sof;
    logic        s1_toh;
    logic        s1_poh;
    logic [63:0] s1_data;

    always_ff @(posedge clk) begin
        s1_valid <= ing_valid;
        s1_sof   <= ing_sof;
        s1_toh   <= ing_toh;
        s1_poh   <= ing_poh;
        s1_data  <= ing_data;
    end

    // row, run and group tracking
    logic       word_live;
    logic       word_frame_start;
    logic       word_frame_count;
    logic       word_frame_discard;
    logic       word_run_end;
    logic       word_restart;
    logic [3:0] word_row;
    logic [6:0] word_group;

    lane_frame_check u_frame_check (
        .clk                  (clk),
        .rst                  (rst),
        .init_done            (init_done),
        .valid                (s1_valid),
        .sof                  (s1_sof),
        .toh                  (s1_toh),
        .poh                  (s1_poh),
        .live                 (word_live),
        .frame_start          (word_frame_start),
        .frame_count          (word_frame_count),
        .frame_discard        (word_frame_discard),
        .run_end              (word_run_end),
        .compensation_restart (word_restart),
        .row                  (word_row),
        .group                (word_group)
    );

    // page I claim for the stage 3 read of G1 and N1 words
    logic       page_i_ahead;
    logic [2:0] page_i_claim;

    assign page_i_ahead = word_live & s1_poh & ((word_row == 4'd4) | (word_row == 4'd9));

    always_comb begin
        page_i_claim = 3'b000;
        if (page_i_ahead) begin
            case (word_group[6:5])
                2'd0:    page_i_claim = 3'b001;
                2'd1:    page_i_claim = 3'b010;
                default: page_i_claim = 3'b100;
            endcase
        end
    end

    // stage 2: decode of the row and kind

    logic        s2_valid;
    logic        s2_sof;
    logic        s2_toh;
    logic        s2_poh;
    logic [63:0] s2_data;
    logic        s2_live;
    logic        s2_frame_start;
    logic        s2_frame_count;
    logic        s2_frame_discard;
    logic        s2_run_end;
    logic        s2_restart;
    logic [3:0]  s2_row;
    logic [6:0]  s2_group;

    always_ff @(posedge clk) begin
        s2_valid         <= s1_valid;
        s2_sof           <= s1_sof;
        s2_toh           <= s1_toh;
        s2_poh           <= s1_poh;
        s2_data          <= s1_data;
        s2_live          <= word_live;
        s2_frame_start   <= word_frame_start;
        s2_frame_count   <= word_frame_count;
        s2_frame_discard <= word_frame_discard;
        s2_run_end       <= word_run_end;
        s2_restart       <= word_restart;
        s2_row           <= word_row;
        s2_group         <= word_group;
    end

    logic s2_poh_live;
    logic s2_spe;
    logic s2_j1;
    logic s2_b3;
    logic s2_g1;
    logic s2_n1;
    logic s2_ais_on;
    logic s2_queue;
    logic s2_walk_row;

    assign s2_poh_live = s2_live & s2_poh;
    assign s2_spe      = s2_live & !s2_toh;
    assign s2_j1       = s2_poh_live & (s2_row == 4'd1);
    assign s2_b3       = s2_poh_live & (s2_row == 4'd2);
    assign s2_g1       = s2_poh_live & (s2_row == 4'd4);
    assign s2_n1       = s2_poh_live & (s2_row == 4'd9);
    assign s2_ais_on   = s2_spe | (s2_live & s2_toh & (s2_row == 4'd4));
    assign s2_walk_row = (s2_row <= 4'd4) | (s2_row == 4'd9);
    assign s2_queue    = s2_poh_live & s2_walk_row & (s2_row != 4'd1);

    // stage 3: macro reads and AIS lookup

    logic        s3_valid;
    logic        s3_sof;
    logic        s3_toh;
    logic        s3_poh;
    logic [63:0] s3_data;
    logic [6:0]  s3_group;
    logic [3:0]  s3_row;
    logic        s3_spe;
    logic        s3_j1;
    logic        s3_b3;
    logic        s3_b3_clear;
    logic        s3_g1;
    logic        s3_n1;
    logic        s3_compensation_read;
    logic        s3_ais_on;
    logic        s3_queue;
    logic        s3_run_end;
    logic        s3_frame_start;
    logic        s3_frame_count;
    logic        s3_frame_discard;

    always_ff @(posedge clk) begin
        s3_valid             <= s2_valid;
        s3_sof               <= s2_sof;
        s3_toh               <= s2_toh;
        s3_poh               <= s2_poh;
        s3_data              <= s2_data;
        s3_group             <= s2_group;
        s3_row               <= s2_row;
        s3_spe               <= s2_spe;
        s3_j1                <= s2_j1;
        s3_b3                <= s2_b3;
        s3_b3_clear          <= s2_b3 & s2_restart;
        s3_g1                <= s2_g1;
        s3_n1                <= s2_n1;
        s3_compensation_read <= s2_b3 | s2_g1 | s2_n1;
        s3_ais_on            <= s2_ais_on;
        s3_queue             <= s2_queue;
        s3_run_end           <= s2_run_end & s2_walk_row;
        s3_frame_start       <= s2_frame_start;
        s3_frame_count       <= s2_frame_count;
        s3_frame_discard     <= s2_frame_discard;
    end

    assign parity_read_group = s3_group;
    assign partial_read      = s3_spe;
    assign compensation_read = s3_compensation_read;

    // The copy happens as the first word of the new frame leaves this
    // stage, so every older word has already looked up its flags. It is
    // skipped while a row 4 walk still writes the next flags, to avoid
    // taking part of an STS-Nc path.
    logic [7:0] ais_lookup;
    logic       ais_copy;

    assign ais_copy = s3_frame_start & !ais_walk;

    lane_ais_flags u_ais_flags (
        .clk            (clk),
        .rst            (rst),
        .init_active    (init_active),
        .init_addr      (init_addr),
        .write_enable   (ais_wr_en),
        .write_position (ais_wr_pos),
        .write_value    (ais_wr_value),
        .copy           (ais_copy),
        .lookup_group   (s3_group),
        .lookup_flags   (ais_lookup)
    );

    // page S claim for the stage 5 write of J1 words, in macro (k+2) mod 3
    logic [2:0] page_s_claim;

    always_comb begin
        page_s_claim = 3'b000;
        if (s3_j1) begin
            case (s3_group[6:5])
                2'd0:    page_s_claim = 3'b100;
                2'd1:    page_s_claim = 3'b001;
                default: page_s_claim = 3'b010;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        lane_ctx_claim <= page_i_claim | page_s_claim;
    end

    // stage 4: partial and compensation words, rewrite selection

    logic        s4_valid;
    logic        s4_sof;
    logic        s4_toh;
    logic        s4_poh;
    logic [63:0] s4_data;
    logic [6:0]  s4_group;
    logic [3:0]  s4_row;
    logic        s4_spe;
    logic        s4_j1;
    logic        s4_b3;
    logic        s4_b3_clear;
    logic        s4_g1;
    logic        s4_n1;
    logic        s4_insert_word;
    logic [7:0]  s4_ais;
    logic        s4_queue;
    logic        s4_run_end;
    logic        s4_frame_start;
    logic        s4_frame_count;
    logic        s4_frame_discard;

    always_ff @(posedge clk) begin
        s4_valid         <= s3_valid;
        s4_sof           <= s3_sof;
        s4_toh           <= s3_toh;
        s4_poh           <= s3_poh;
        s4_data          <= s3_data;
        s4_group         <= s3_group;
        s4_row           <= s3_row;
        s4_spe           <= s3_spe;
        s4_j1            <= s3_j1;
        s4_b3            <= s3_b3;
        s4_b3_clear      <= s3_b3_clear;
        s4_g1            <= s3_g1;
        s4_n1            <= s3_n1;
        s4_insert_word   <= s3_g1 | s3_n1;
        s4_ais           <= ais_lookup & {8{s3_ais_on}};
        s4_queue         <= s3_queue;
        s4_run_end       <= s3_run_end;
        s4_frame_start   <= s3_frame_start;
        s4_frame_count   <= s3_frame_count;
        s4_frame_discard <= s3_frame_discard;
    end

    assign parity_update_group = s4_group;
    assign parity_update_data  = s4_data;
    assign partial_update      = s4_spe;
    assign partial_restart     = s4_j1;
    assign compensation_update = s4_insert_word | s4_b3_clear;

    // Page I data arrive from the macro in this cycle, so the select is
    // kept to a mux and an XOR ahead of the stage 5 registers. In a frame
    // that restarts the compensation, B3 goes out as received and the old
    // compensation is XORed back into itself, which writes zero. A slot
    // that is no path head has its compensation zeroed in the same way at
    // G1 and N1, with or without AIS, because its row 2 byte carries no B3.
    logic [63:0] s4_out;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            logic [15:0] field;
            logic [7:0]  received;
            logic [7:0]  inserted;
            logic        insert;
            logic        head;
            field    = lane_ctx_rdata[16 * l +: 16];
            received = s4_data[8 * l +: 8];
            insert   = (s4_g1 & field[G1_INS]) | (s4_n1 & field[N1_INS]);
            head     = field[G1_INS] | field[G1_RDI];
            if (s4_g1) begin
                inserted = {field[G1_REI +: 4], field[G1_RDI], received[2:0]};
            end else begin
                inserted = field[7:0];
            end
            if (s4_b3 && !s4_b3_clear) begin
                s4_out[8 * l +: 8] = received ^ compensation_old[8 * l +: 8];
            end else if (insert) begin
                s4_out[8 * l +: 8] = inserted;
            end else begin
                s4_out[8 * l +: 8] = received;
            end
            if ((s4_b3_clear && !s4_ais[l]) || (s4_insert_word && !head)) begin
                compensation_delta[8 * l +: 8] = compensation_old[8 * l +: 8];
            end else if (insert && !s4_ais[l]) begin
                compensation_delta[8 * l +: 8] = received ^ inserted;
            end else begin
                compensation_delta[8 * l +: 8] = 8'd0;
            end
        end
    end

    // context access, one cycle after its claim
    always_ff @(posedge clk) begin
        lane_ctx_en <= s2_g1 | s2_n1 | s4_j1;
        lane_ctx_we <= s4_j1;
        if (s4_j1) begin
            lane_ctx_macro <= (s4_group[6:5] == 2'd0) ? 2'd2 : s4_group[6:5] - 2'd1;
            lane_ctx_addr  <= {3'd1, s4_group[4:0]};
        end else begin
            lane_ctx_macro <= s2_group[6:5];
            lane_ctx_addr  <= {3'd0, s2_group[4:0]};
        end
    end

    // stage 5: AIS insertion, queue and page S writes, reports

    logic        s5_valid;
    logic        s5_sof;
    logic        s5_toh;
    logic        s5_poh;
    logic [63:0] s5_data;
    logic [63:0] s5_out;
    logic [7:0]  s5_ais;
    logic [63:0] s5_partial_old;
    logic [3:0]  s5_row;
    logic        s5_queue;
    logic        s5_run_end;
    logic        s5_frame_start;
    logic        s5_frame_count;
    logic        s5_frame_discard;

    always_ff @(posedge clk) begin
        s5_valid         <= s4_valid;
        s5_sof           <= s4_sof;
        s5_toh           <= s4_toh;
        s5_poh           <= s4_poh;
        s5_data          <= s4_data;
        s5_out           <= s4_out;
        s5_ais           <= s4_ais;
        s5_partial_old   <= partial_old;
        s5_row           <= s4_row;
        s5_queue         <= s4_queue;
        s5_run_end       <= s4_run_end;
        s5_frame_start   <= s4_frame_start;
        s5_frame_count   <= s4_frame_count;
        s5_frame_discard <= s4_frame_discard;
    end

    always_comb begin
        for (int f = 0; f < 8; f++) begin
            lane_ctx_wdata[16 * f +: 16] = {s5_data[8 * f +: 8], s5_partial_old[8 * f +: 8]};
        end
    end

    assign lane_q_wr          = s5_queue;
    assign lane_q_data        = s5_data;
    assign lane_run_end       = s5_run_end;
    assign lane_run_row       = s5_row;
    assign lane_frame_start   = s5_frame_start;
    assign lane_frame_count   = s5_frame_count;
    assign lane_frame_discard = s5_frame_discard;
    assign ev_malformed       = s5_frame_discard;

    // stage 6: egress register

    logic [63:0] ais_mask;

    always_comb begin
        for (int l = 0; l < 8; l++) begin
            ais_mask[8 * l +: 8] = {8{s5_ais[l]}};
        end
    end

    always_ff @(posedge clk) begin
        egr_valid <= s5_valid;
        egr_sof   <= s5_sof;
        egr_toh   <= s5_toh;
        egr_poh   <= s5_poh;
        egr_data  <= s5_out | ais_mask;
    end

    // missing ing_sof between two fsync pulses

    logic fsync_seen;
    logic fsync_armed;
    logic sof_seen;
    logic sof_now;

    // An ing_sof in the cycle of an fsync belongs to the interval that this
    // fsync closes.
    assign sof_now = s1_valid & s1_sof;

    always_ff @(posedge clk) begin
        fsync_seen <= fsync;
        ev_missing <= fsync_seen & fsync_armed & !sof_seen & !sof_now;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fsync_armed <= 1'b0;
            sof_seen    <= 1'b0;
        end else begin
            fsync_armed <= fsync_armed | fsync_seen;
            sof_seen    <= !fsync_seen & (sof_seen | sof_now);
        end
    end

    assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | egr_valid
                | fsync_seen | ev_missing;

endmodule
