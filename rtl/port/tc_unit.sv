// Tandem connection of one path head (ITU-T G.707 Annex D). In the early
// stage a TC sink follows the 76-frame multiframe in bits 7 and 8 of the
// received N1, collects the TC-APId and asks for each finished byte to be
// compared, while an originating slot asks for the TC-APId byte it has to
// send. Five steps later the answer is folded in, TC-TIM and TC-UNEQ are
// integrated, the TC errors are counted and the next frame's N1 is formed.
module tc_unit (
    input  logic        clk,
    input  logic        advance,

    // early stage
    input  logic        head,
    input  logic [1:0]  mode,
    input  logic        tim_enable,
    input  logic        rdi_send,
    input  logic        odi_send,
    input  logic [7:0]  received,
    input  logic [14:0] frame_state,
    input  logic [6:0]  send_frame,
    input  logic [6:0]  frame_gap,
    input  logic        frame_lost,
    output logic [15:0] frame_state_next,
    output logic        request,
    output logic [3:0]  request_index,
    output logic [7:0]  request_byte,

    // late stage
    input  logic [15:0] status,
    input  logic [3:0]  violations,
    input  logic        violations_valid,
    input  logic        match,
    input  logic [1:0]  expected_bits,
    output logic [15:0] status_next,
    output logic [3:0]  errors,
    output logic        n1_insert,
    output logic        n1_clear,
    output logic [3:0]  n1_low,
    output logic [2:0]  defects_old,
    output logic [2:0]  defects_new
);

    localparam int LATE = 5;

    localparam logic [1:0] MONITOR   = 2'd1;
    localparam logic [1:0] TERMINATE = 2'd2;
    localparam logic [1:0] ORIGINATE = 2'd3;

    logic sink;
    logic source;
    logic terminate;

    assign sink      = head & ((mode == MONITOR) | (mode == TERMINATE));
    assign source    = head & (mode == ORIGINATE);
    assign terminate = head & (mode == TERMINATE);

    // ------------------------------------------------------------------
    // multiframe alignment
    //
    // The frame number field holds 0 for a slot that was not a sink at the
    // last walk, 1 to 8 out of alignment (frames of 11 seen, plus one), and
    // the frame number plus 8 in alignment, so LTC is a range check and the
    // all-zero state left by initialization means no sink. In alignment the
    // number moves on by frame_gap, the frames since the last row 9 walk, so
    // a discarded frame leaves the multiframe in step.

    logic [6:0] number;
    logic       error_this;
    logic       error_last;
    logic [5:0] apid;
    logic [1:0] bits;

    assign number     = frame_state[6:0];
    assign error_this = frame_state[7];
    assign error_last = frame_state[8];
    assign apid       = frame_state[14:9];
    assign bits       = received[1:0];

    // The number arrives late from the context macro, so nothing waits for
    // the next number. The wrap and every range of the next frame are
    // compares of the number against bounds made from frame_gap alone, which
    // comes from a register, and the sums are one adder from the number. In
    // alignment next_number is the next frame plus 8 and apid_offset the
    // next frame minus 9.
    logic              aligned;
    logic [6:0]        wrap_above;
    logic [6:0]        gap_wrapped;
    logic [6:0]        offset_step;
    logic [6:0]        offset_wrapped;
    logic signed [8:0] gap;
    logic signed [8:0] number_signed;
    logic              wrapped;
    logic [6:0]        next_number;
    logic [2:0]        eleven_count;

    (* keep *) logic [6:0] number_if_step;
    (* keep *) logic [6:0] number_if_wrapped;

    assign number_if_step    = number + frame_gap;
    assign number_if_wrapped = number + gap_wrapped;

    assign aligned        = number >= 7'd9;
    assign wrap_above     = 7'd84 - frame_gap;
    assign gap_wrapped    = frame_gap + 7'd52;
    assign offset_step    = frame_gap + 7'd111;
    assign offset_wrapped = frame_gap + 7'd35;
    assign gap            = $signed({2'b00, frame_gap});
    assign number_signed  = $signed({2'b00, number});
    assign wrapped        = (number < 7'd8) | (number > wrap_above);
    assign next_number    = wrapped ? number_if_wrapped : number_if_step;
    assign eleven_count   = (number == 7'd0) ? 3'd0 : 3'(number - 7'd1);

    // next frame up to 8, exactly 8, 9 to 72, 73 and 74
    logic up_to_8;
    logic is_8;
    logic apid_frame;
    logic is_73;
    logic is_74;

    assign up_to_8    = wrapped ? number_signed <= 9'sd92 - gap : number_signed <= 9'sd16 - gap;
    assign is_8       = wrapped ? number_signed == 9'sd92 - gap : number_signed == 9'sd16 - gap;
    assign apid_frame = wrapped ? (number_signed >= 9'sd93 - gap) & (number_signed <= 9'sd156 - gap)
                                : (number_signed >= 9'sd17 - gap) & (number_signed <= 9'sd80 - gap);
    assign is_73      = wrapped ? number_signed == 9'sd157 - gap : number_signed == 9'sd81 - gap;
    assign is_74      = wrapped ? number_signed == 9'sd158 - gap : number_signed == 9'sd82 - gap;

    // frames 1 to 8: alignment signal, judged at frame 8 or the first frame after it
    logic fas_error;
    logic errors_so_far;
    logic frame8_passed;
    logic lose;

    assign fas_error     = up_to_8 & (bits != (is_8 ? 2'b10 : 2'b11));
    assign errors_so_far = (error_this & !wrapped) | fas_error;
    assign frame8_passed = (!up_to_8 | is_8) & (wrapped | (number < 7'd16));
    assign lose          = frame8_passed & errors_so_far & error_last;

    // frames 9 to 72: TC-APId, a byte every four frames; a byte that lost a
    // frame to a discarded frame is not compared
    logic [5:0] apid_offset;
    logic       apid_complete;

    // Both sums are kept apart from the wrap compare, so that synthesis
    // does not feed the wrap into the adder and the late number meets one
    // adder and one select.
    (* keep *) logic [5:0] offset_if_step;
    (* keep *) logic [5:0] offset_if_wrapped;

    assign offset_if_step    = 6'(number + offset_step);
    assign offset_if_wrapped = 6'(number + offset_wrapped);
    assign apid_offset       = wrapped ? offset_if_wrapped : offset_if_step;
    assign apid_complete = aligned & apid_frame & (apid_offset[1:0] == 2'd3) & !frame_lost;

    logic [6:0] number_next;
    logic       error_this_next;
    logic       error_last_next;

    always_comb begin
        error_this_next = 1'b0;
        error_last_next = 1'b0;
        if (!sink) begin
            number_next = 7'd0;
        end else if (aligned) begin
            if (lose) begin
                number_next = 7'd1;
            end else if (frame8_passed) begin
                number_next     = next_number;
                error_last_next = errors_so_far;
            end else begin
                number_next     = next_number;
                error_this_next = errors_so_far;
                error_last_next = error_last;
            end
        end else if (bits == 2'b11) begin
            number_next = (eleven_count == 3'd7) ? 7'd8 : {4'd0, eleven_count} + 7'd2;
        end else if (bits == 2'b10 && eleven_count == 3'd7) begin
            number_next = 7'd16;
        end else begin
            number_next = 7'd1;
        end
    end

    always_comb begin
        if (!sink) begin
            frame_state_next = 16'h0000;
        end else begin
            frame_state_next = {received[2], apid[3:0], bits, error_last_next, error_this_next, number_next};
        end
    end

    logic ltc_old;
    logic ltc_new;

    assign ltc_old = (number != 7'd0) & (number <= 7'd8);
    assign ltc_new = (number_next != 7'd0) & (number_next <= 7'd8);

    // ------------------------------------------------------------------
    // trace requests and the bits to send

    logic       sink_request;
    logic       send_apid;
    logic [3:0] send_byte;
    logic [1:0] send_bits;

    assign sink_request = sink & tim_enable & apid_complete;
    assign send_apid    = (send_frame >= 7'd9) & (send_frame <= 7'd72);
    assign send_byte    = 4'((send_frame - 7'd9) >> 2);

    always_comb begin
        if (send_frame == 7'd8) begin
            send_bits = 2'b10;
        end else if (send_frame >= 7'd1 && send_frame <= 7'd7) begin
            send_bits = 2'b11;
        end else if (send_frame == 7'd73) begin
            send_bits = {1'b0, rdi_send};
        end else if (send_frame == 7'd74) begin
            send_bits = {odi_send, 1'b0};
        end else begin
            send_bits = 2'b00;
        end
    end

    assign request       = sink_request | (source & send_apid);
    assign request_index = source ? send_byte : apid_offset[5:2];
    assign request_byte  = {apid, bits};

    // ------------------------------------------------------------------
    // carried to the late stage

    typedef struct packed {
        logic       sink;
        logic       source;
        logic       terminate;
        logic       tim_enable;
        logic [7:0] received;
        logic       requested;
        logic       first;
        logic       last;
        logic       frame73;
        logic       frame74;
        logic       ltc_old;
        logic       ltc_new;
        logic [1:0] send_bits;
        logic       send_apid;
    } carry_t;

    carry_t early;
    carry_t carry [LATE];
    carry_t late;

    assign early.sink       = sink;
    assign early.source     = source;
    assign early.terminate  = terminate;
    assign early.tim_enable = tim_enable;
    assign early.received   = received;
    assign early.requested  = sink_request;
    assign early.first      = apid_offset[5:2] == 4'd0;
    assign early.last       = apid_offset[5:2] == 4'd15;
    assign early.frame73    = aligned & is_73;
    assign early.frame74    = aligned & is_74;
    assign early.ltc_old    = ltc_old;
    assign early.ltc_new    = ltc_new;
    assign early.send_bits  = send_bits;
    assign early.send_apid  = send_apid;

    always_ff @(posedge clk) begin
        if (advance) begin
            carry[0] <= early;
            for (int i = 1; i < LATE; i++) begin
                carry[i] <= carry[i-1];
            end
        end
    end

    assign late = carry[LATE-1];

    // ------------------------------------------------------------------
    // status: TC-TIM, TC-UNEQ, TC-RDI, ODI, INC-AIS and TC-REI

    localparam int TIM        = 0;
    localparam int UNEQ       = 1;
    localparam int RDI        = 2;
    localparam int ODI        = 3;
    localparam int INC_AIS    = 4;
    localparam int REI        = 5;
    localparam int MISMATCH   = 6;
    localparam int TIM_COUNT  = 7;
    localparam int UNEQ_COUNT = 9;

    logic       mismatch;
    logic [1:0] tim_count;
    logic [2:0] uneq_count;
    logic       zero;

    assign mismatch   = (status[MISMATCH] & !late.first) | !match;
    assign tim_count  = status[TIM_COUNT +: 2];
    assign uneq_count = status[UNEQ_COUNT +: 3];
    assign zero       = late.received == 8'h00;

    always_comb begin
        status_next = status;
        if (!late.sink) begin
            status_next = 16'h0000;
        end else begin
            // TC trace mismatch over a multiframe
            if (!late.tim_enable) begin
                status_next[TIM]             = 1'b0;
                status_next[MISMATCH]        = 1'b0;
                status_next[TIM_COUNT +: 2]  = 2'd0;
            end else if (late.requested && late.last) begin
                status_next[MISMATCH] = 1'b0;
                if (mismatch == status[TIM]) begin
                    status_next[TIM_COUNT +: 2] = 2'd0;
                end else if (tim_count == 2'd2) begin
                    status_next[TIM]            = mismatch;
                    status_next[TIM_COUNT +: 2] = 2'd0;
                end else begin
                    status_next[TIM_COUNT +: 2] = tim_count + 2'd1;
                end
            end else if (late.requested) begin
                status_next[MISMATCH] = mismatch;
            end else if (late.first) begin
                // byte 0's frames and frames 73 to 76, so a multiframe whose
                // byte 15 was not compared passes no mismatch on to the next
                status_next[MISMATCH] = 1'b0;
            end

            // TC-UNEQ over five frames
            if (zero == status[UNEQ]) begin
                status_next[UNEQ_COUNT +: 3] = 3'd0;
            end else if (uneq_count == 3'd4) begin
                status_next[UNEQ]            = zero;
                status_next[UNEQ_COUNT +: 3] = 3'd0;
            end else begin
                status_next[UNEQ_COUNT +: 3] = uneq_count + 3'd1;
            end

            // last frame and last multiframe
            status_next[INC_AIS] = late.received[7:4] == 4'b1110;
            status_next[REI]     = late.received[3];
            if (late.frame73) begin
                status_next[RDI] = late.received[0];
            end
            if (late.frame74) begin
                status_next[ODI] = late.received[1];
            end
        end
    end

    assign defects_old = {status[UNEQ], status[TIM], late.ltc_old};
    assign defects_new = {status_next[UNEQ], status_next[TIM], late.ltc_new};

    // ------------------------------------------------------------------
    // TC errors: |v - n| from the IEC, none for incoming AIS or a skipped B3

    logic [3:0] iec;
    logic [3:0] incoming;

    assign iec      = late.received[7:4];
    assign incoming = ((iec >= 4'd1) && (iec <= 4'd8)) ? iec : 4'd0;

    always_comb begin
        if (!late.sink || !violations_valid || iec == 4'b1110) begin
            errors = 4'd0;
        end else if (violations >= incoming) begin
            errors = violations - incoming;
        end else begin
            errors = incoming - violations;
        end
    end

    // ------------------------------------------------------------------
    // next frame's N1: terminate sends 8'h00, originate its own bits 5 to 8

    assign n1_insert = late.terminate | late.source;
    assign n1_clear  = late.terminate;
    assign n1_low    = {2'b00, late.send_apid ? expected_bits : late.send_bits};

endmodule
