// Partition register port: status registers and access to configuration, counters and slot status
//
// A request from the pins is registered and decoded in the next cycle. ID,
// STATUS, FRAME_EVENTS and every refused access are answered at once, while
// the per-slot blocks hold a request to the engine or the counters until their
// acknowledge and answer in the cycle after it.
module port_regs #(
    parameter int ACC_PATHS = 48
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic        reg_err,
    output logic [31:0] reg_rdata,

    input  logic        init_done,
    input  logic        ev_malformed,
    input  logic        ev_missing,

    output logic        cfg_req,
    output logic        cfg_write,
    output logic [9:0]  cfg_slot,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_ack,
    input  logic [31:0] cfg_rdata,

    output logic        sts_req,
    output logic [9:0]  sts_slot,
    input  logic        sts_ack,
    input  logic [31:0] sts_rdata,

    output logic        cnt_rd_req,
    output logic [9:0]  cnt_rd_slot,
    output logic        cnt_rd_snapshot,
    input  logic        cnt_rd_ack,
    input  logic [31:0] cnt_rd_data,

    output logic        busy
);

    localparam logic [15:0] ID_CODE = 16'h7C30;
    localparam logic [31:0] B3_OFF = 32'h0000_0400;

    // Request registers at the pins
    logic        request_valid;
    logic        request_write;
    logic [15:0] request_addr;
    logic [31:0] request_wdata;

    always_ff @(posedge clk) begin
        request_valid <= reg_req;
        request_write <= reg_write;
        request_addr <= reg_addr;
        request_wdata <= reg_wdata;
    end

    // Decode
    logic [3:0]  block;
    logic        slot_in_range;
    logic        is_id;
    logic        is_status;
    logic        is_events;
    logic        is_config;
    logic        is_snapshot;
    logic        is_live;
    logic        is_slot_status;
    logic        refused;
    logic        accepted;
    logic        acc_beyond_bank;

    assign block = request_addr[15:12];
    assign slot_in_range = (request_addr[11:10] == 2'b00) && (request_addr[9:8] != 2'b11);

    assign is_id = (request_addr == 16'h0000);
    assign is_status = (request_addr == 16'h0001);
    assign is_events = (request_addr == 16'h0002);
    assign is_config = (block == 4'h1) && slot_in_range;
    assign is_snapshot = (block == 4'h2) && slot_in_range;
    assign is_live = (block == 4'h3) && slot_in_range;
    assign is_slot_status = (block == 4'h4) && slot_in_range;

    assign refused = !init_done
                     || !(is_id || is_status || is_events || is_config || is_snapshot || is_live || is_slot_status)
                     || (request_write && (is_id || is_snapshot || is_live || is_slot_status));
    assign accepted = request_valid && !refused;

    // An STS-Nc member whose accumulator entry is beyond the bank gets its B3 check turned off.
    assign acc_beyond_bank = (request_wdata[1:0] == 2'd3) && ({1'b0, request_wdata[9:3]} >= 8'(ACC_PATHS));

    // Status and frame event registers
    logic        frame_err;
    logic        frame_missing;
    logic        acc_refused;
    logic [15:0] malformed_count;
    logic [15:0] missing_count;
    logic        status_clear;
    logic        events_clear;
    logic        acc_refused_set;

    assign status_clear = accepted && is_status && request_write;
    assign events_clear = accepted && is_events && request_write;
    assign acc_refused_set = accepted && is_config && request_write && acc_beyond_bank;

    // A sticky bit that is set and cleared in one cycle stays set.
    always_ff @(posedge clk) begin
        if (rst) begin
            frame_err <= 1'b0;
            frame_missing <= 1'b0;
            acc_refused <= 1'b0;
        end else begin
            frame_err <= ev_malformed || (frame_err && !(status_clear && request_wdata[1]));
            frame_missing <= ev_missing || (frame_missing && !(status_clear && request_wdata[2]));
            acc_refused <= acc_refused_set || (acc_refused && !(status_clear && request_wdata[3]));
        end
    end

    // An event in the cycle of a clearing write counts 1.
    always_ff @(posedge clk) begin
        if (rst) begin
            malformed_count <= 16'd0;
            missing_count <= 16'd0;
        end else begin
            if (events_clear) begin
                malformed_count <= {15'd0, ev_malformed};
                missing_count <= {15'd0, ev_missing};
            end else begin
                if (ev_malformed && (malformed_count != 16'hFFFF)) begin
                    malformed_count <= malformed_count + 16'd1;
                end
                if (ev_missing && (missing_count != 16'hFFFF)) begin
                    missing_count <= missing_count + 16'd1;
                end
            end
        end
    end

    // Requests to the engine and the counters, held until acknowledged
    logic start_config;
    logic start_status;
    logic start_count;

    assign start_config = accepted && is_config;
    assign start_status = accepted && is_slot_status;
    assign start_count = accepted && (is_snapshot || is_live);

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_req <= 1'b0;
            sts_req <= 1'b0;
            cnt_rd_req <= 1'b0;
        end else begin
            if (start_config) begin
                cfg_req <= 1'b1;
            end else if (cfg_ack) begin
                cfg_req <= 1'b0;
            end

            if (start_status) begin
                sts_req <= 1'b1;
            end else if (sts_ack) begin
                sts_req <= 1'b0;
            end

            if (start_count) begin
                cnt_rd_req <= 1'b1;
            end else if (cnt_rd_ack) begin
                cnt_rd_req <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_config) begin
            cfg_write <= request_write;
            cfg_slot <= request_addr[9:0];
            cfg_wdata <= (request_wdata & ~B3_OFF) | (acc_beyond_bank ? B3_OFF : 32'd0);
        end
        if (start_status) begin
            sts_slot <= request_addr[9:0];
        end
        if (start_count) begin
            cnt_rd_slot <= request_addr[9:0];
            cnt_rd_snapshot <= (block == 4'h2);
        end
    end

    // Answers
    logic        answer_now;
    logic [31:0] answer_now_data;
    logic        answer_later;
    logic [31:0] answer_later_data;

    assign answer_now = request_valid && (refused || is_id || is_status || is_events);
    assign answer_later = (cfg_req && cfg_ack) || (sts_req && sts_ack) || (cnt_rd_req && cnt_rd_ack);

    always_comb begin
        if (refused || request_write) begin
            answer_now_data = 32'd0;
        end else if (is_id) begin
            answer_now_data = {ID_CODE, 8'd0, 8'(ACC_PATHS)};
        end else if (is_status) begin
            answer_now_data = {27'd0, 1'b0, acc_refused, frame_missing, frame_err, init_done};
        end else begin
            answer_now_data = {missing_count, malformed_count};
        end
    end

    always_comb begin
        if (cfg_req) begin
            answer_later_data = cfg_write ? 32'd0 : cfg_rdata;
        end else if (sts_req) begin
            answer_later_data = sts_rdata;
        end else begin
            answer_later_data = cnt_rd_data;
        end
    end

    // A request that arrives in the last cycles of a reset is refused rather than lost.
    always_ff @(posedge clk) begin
        if (rst) begin
            reg_ack <= request_valid;
            reg_err <= request_valid;
        end else begin
            reg_ack <= answer_now || answer_later;
            reg_err <= answer_now && refused;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end else if (answer_now) begin
            reg_rdata <= answer_now_data;
        end else if (answer_later) begin
            reg_rdata <= answer_later_data;
        end
    end

    // The answer flop and the event pulses need one more clock edge each.
    assign busy = request_valid || cfg_req || sts_req || cnt_rd_req || reg_ack || ev_malformed || ev_missing;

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

    // The top sends a new request only after the answer to the last one.
    always_ff @(posedge clk) begin
        if (!rst && checks_on) begin
            request_overlap: assert (!(request_valid && (cfg_req || sts_req || cnt_rd_req || reg_ack)));
        end
    end

endmodule
