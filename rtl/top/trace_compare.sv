// Trace compare over the twelve expected-trace macros
//
// Each port has its own compare channel over its three macros (one per third),
// which answers every trc request three cycles later with no stall. A ring
// access reads words of its line, one per cycle in which the line's macro has
// no compare, into one line register: a read takes the one word, and a
// write gathers all eight with the new word in place and then writes the line
// back in a later free cycle. After reset the initialization walk writes the
// cleared line register to every address of every macro.
module trace_compare (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    output logic              init_done,

    // partition trace ports, port q in slice q
    input  logic [3:0]        trc_req,
    input  logic [31:0]       trc_pos,
    input  logic [11:0]       trc_en,
    input  logic [11:0]       trc_kind,
    input  logic [47:0]       trc_index,
    input  logic [95:0]       trc_byte,
    output logic [3:0]        trc_rsp_valid,
    output logic [11:0]       trc_rsp_match,
    output logic [95:0]       trc_rsp_byte,

    // ring access to one 32-bit word of a line
    input  logic              ring_start,
    input  logic              ring_write,
    input  logic [1:0]        ring_port,
    input  logic [1:0]        ring_third,
    input  logic [7:0]        ring_pos,
    input  logic [2:0]        ring_word,
    input  logic [31:0]       ring_wdata,
    output logic              ring_done,
    output logic [31:0]       ring_rdata
);

    logic             rst_n_q;
    logic             gated_clk;
    logic             wake;

    logic             init_active;
    logic [7:0]       init_addr;

    logic             ring_pending;
    logic             ring_issued;
    logic [2:0]       ring_issue_word;
    logic             ring_capture;
    logic [2:0]       ring_capture_word;
    logic [255:0]     ring_line;

    logic [3:0]       target;
    logic             target_busy;
    logic             ring_read_now;
    logic             ring_write_now;
    logic             ring_finish;
    logic [31:0]      capture_data;
    logic [7:0]       slice_load;

    logic [3:0]       channel_busy;
    logic [11:0]      compare_read;
    logic [383:0]     ring_word_data;
    logic [11:0]      background_read;
    logic [11:0]      background_write;
    logic [7:0]       background_addr;

    logic [11:0]      macro_en;
    logic [11:0]      macro_we;
    logic [95:0]      macro_addr;
    logic [3071:0]    macro_rdata;

    // Each reset copy runs on the free clock so that it follows rst_n while
    // the gate is closed. All copies load rst_n on the same edges, so this
    // one holds the gate open for every reset edge of the channels too.
    (* keep *)
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // clock gate
    assign wake = ~rst_n_q | init_active | (|trc_req) | (|channel_busy) | ring_start | ring_pending | ring_done;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (wake),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // initialization walk
    always_ff @(posedge gated_clk) begin
        if (!rst_n_q) begin
            init_active <= 1'b1;
            init_addr <= '0;
            init_done <= 1'b0;
        end else if (init_active) begin
            init_addr <= init_addr + 8'd1;
            if (init_addr == 8'hFF) begin
                init_active <= 1'b0;
                init_done <= 1'b1;
            end
        end
    end

    // ring access
    // A word read in one cycle is captured in the next, so reads run back to
    // back, and the write waits until the last word is in the line register.
    assign target = 4'(3 * ring_port + ring_third);
    assign target_busy = compare_read[target];
    assign ring_read_now = ring_pending & ~ring_issued & ~target_busy;
    assign ring_write_now = ring_pending & ring_write & ring_issued & ~ring_capture & ~target_busy;
    assign ring_finish = (ring_capture & ~ring_write) | ring_write_now;

    always_ff @(posedge gated_clk) begin
        if (!rst_n_q) begin
            ring_pending <= 1'b0;
            ring_capture <= 1'b0;
            ring_done <= 1'b0;
        end else begin
            if (ring_start) begin
                ring_pending <= 1'b1;
            end else if (ring_finish) begin
                ring_pending <= 1'b0;
            end
            ring_capture <= ring_read_now;
            ring_done <= ring_finish;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (ring_start) begin
            ring_issue_word <= ring_write ? 3'd0 : ring_word;
            ring_issued <= 1'b0;
        end else if (ring_read_now) begin
            ring_issue_word <= ring_issue_word + 3'd1;
            ring_issued <= ~ring_write | (ring_issue_word == 3'd7);
        end
        ring_capture_word <= ring_issue_word;
    end

    // line register
    // A read keeps its word in slice 0, which is ring_rdata. The walk clears
    // every slice, from reset on, so that it writes zero lines.
    always_comb begin
        if (init_active) begin
            capture_data = 32'd0;
        end else if (ring_write & (ring_capture_word == ring_word)) begin
            capture_data = ring_wdata;
        end else begin
            capture_data = ring_word_data[32*target +: 32];
        end
    end

    for (genvar j = 0; j < 8; j++) begin : slice
        assign slice_load[j] = init_active | (ring_capture & (ring_write ? (ring_capture_word == 3'(j)) : (j == 0)));

        always_ff @(posedge gated_clk) begin
            if (slice_load[j]) begin
                ring_line[32*j +: 32] <= capture_data;
            end
        end
    end

    assign ring_rdata = ring_line[31:0];

    // background access
    for (genvar i = 0; i < 12; i++) begin : background
        assign background_read[i] = ring_read_now & (target == 4'(i));
        assign background_write[i] = init_active | (ring_write_now & (target == 4'(i)));
    end

    assign background_addr = init_active ? init_addr : ring_pos;

    // compare channels
    top_trace_channel u_channel0 (
        .clk              (gated_clk),
        .free_clk         (clk),
        .rst_n            (rst_n),
        .init_done        (init_done),
        .busy             (channel_busy[0]),
        .trc_req          (trc_req[0]),
        .trc_pos          (trc_pos[7:0]),
        .trc_en           (trc_en[2:0]),
        .trc_kind         (trc_kind[2:0]),
        .trc_index        (trc_index[11:0]),
        .trc_byte         (trc_byte[23:0]),
        .trc_rsp_valid    (trc_rsp_valid[0]),
        .trc_rsp_match    (trc_rsp_match[2:0]),
        .trc_rsp_byte     (trc_rsp_byte[23:0]),
        .compare_read     (compare_read[2:0]),
        .background_read  (background_read[2:0]),
        .background_write (background_write[2:0]),
        .background_addr  (background_addr),
        .ring_word_index  (ring_capture_word),
        .ring_word        (ring_word_data[95:0]),
        .macro_en         (macro_en[2:0]),
        .macro_we         (macro_we[2:0]),
        .macro_addr       (macro_addr[23:0]),
        .macro_rdata      (macro_rdata[767:0])
    );

    top_trace_channel u_channel1 (
        .clk              (gated_clk),
        .free_clk         (clk),
        .rst_n            (rst_n),
        .init_done        (init_done),
        .busy             (channel_busy[1]),
        .trc_req          (trc_req[1]),
        .trc_pos          (trc_pos[15:8]),
        .trc_en           (trc_en[5:3]),
        .trc_kind         (trc_kind[5:3]),
        .trc_index        (trc_index[23:12]),
        .trc_byte         (trc_byte[47:24]),
        .trc_rsp_valid    (trc_rsp_valid[1]),
        .trc_rsp_match    (trc_rsp_match[5:3]),
        .trc_rsp_byte     (trc_rsp_byte[47:24]),
        .compare_read     (compare_read[5:3]),
        .background_read  (background_read[5:3]),
        .background_write (background_write[5:3]),
        .background_addr  (background_addr),
        .ring_word_index  (ring_capture_word),
        .ring_word        (ring_word_data[191:96]),
        .macro_en         (macro_en[5:3]),
        .macro_we         (macro_we[5:3]),
        .macro_addr       (macro_addr[47:24]),
        .macro_rdata      (macro_rdata[1535:768])
    );

    top_trace_channel u_channel2 (
        .clk              (gated_clk),
        .free_clk         (clk),
        .rst_n            (rst_n),
        .init_done        (init_done),
        .busy             (channel_busy[2]),
        .trc_req          (trc_req[2]),
        .trc_pos          (trc_pos[23:16]),
        .trc_en           (trc_en[8:6]),
        .trc_kind         (trc_kind[8:6]),
        .trc_index        (trc_index[35:24]),
        .trc_byte         (trc_byte[71:48]),
        .trc_rsp_valid    (trc_rsp_valid[2]),
        .trc_rsp_match    (trc_rsp_match[8:6]),
        .trc_rsp_byte     (trc_rsp_byte[71:48]),
        .compare_read     (compare_read[8:6]),
        .background_read  (background_read[8:6]),
        .background_write (background_write[8:6]),
        .background_addr  (background_addr),
        .ring_word_index  (ring_capture_word),
        .ring_word        (ring_word_data[287:192]),
        .macro_en         (macro_en[8:6]),
        .macro_we         (macro_we[8:6]),
        .macro_addr       (macro_addr[71:48]),
        .macro_rdata      (macro_rdata[2303:1536])
    );

    top_trace_channel u_channel3 (
        .clk              (gated_clk),
        .free_clk         (clk),
        .rst_n            (rst_n),
        .init_done        (init_done),
        .busy             (channel_busy[3]),
        .trc_req          (trc_req[3]),
        .trc_pos          (trc_pos[31:24]),
        .trc_en           (trc_en[11:9]),
        .trc_kind         (trc_kind[11:9]),
        .trc_index        (trc_index[47:36]),
        .trc_byte         (trc_byte[95:72]),
        .trc_rsp_valid    (trc_rsp_valid[3]),
        .trc_rsp_match    (trc_rsp_match[11:9]),
        .trc_rsp_byte     (trc_rsp_byte[95:72]),
        .compare_read     (compare_read[11:9]),
        .background_read  (background_read[11:9]),
        .background_write (background_write[11:9]),
        .background_addr  (background_addr),
        .ring_word_index  (ring_capture_word),
        .ring_word        (ring_word_data[383:288]),
        .macro_en         (macro_en[11:9]),
        .macro_we         (macro_we[11:9]),
        .macro_addr       (macro_addr[95:72]),
        .macro_rdata      (macro_rdata[3071:2304])
    );

    // trace macros, port q and third k at index 3q+k, all written from the line register

    sram_sp_256x256 u_trace_q0_k0 (
        .clk   (gated_clk),
        .en    (macro_en[0]),
        .we    (macro_we[0]),
        .addr  (macro_addr[7:0]),
        .wdata (ring_line),
        .rdata (macro_rdata[255:0])
    );

    sram_sp_256x256 u_trace_q0_k1 (
        .clk   (gated_clk),
        .en    (macro_en[1]),
        .we    (macro_we[1]),
        .addr  (macro_addr[15:8]),
        .wdata (ring_line),
        .rdata (macro_rdata[511:256])
    );

    sram_sp_256x256 u_trace_q0_k2 (
        .clk   (gated_clk),
        .en    (macro_en[2]),
        .we    (macro_we[2]),
        .addr  (macro_addr[23:16]),
        .wdata (ring_line),
        .rdata (macro_rdata[767:512])
    );

    sram_sp_256x256 u_trace_q1_k0 (
        .clk   (gated_clk),
        .en    (macro_en[3]),
        .we    (macro_we[3]),
        .addr  (macro_addr[31:24]),
        .wdata (ring_line),
        .rdata (macro_rdata[1023:768])
    );

    sram_sp_256x256 u_trace_q1_k1 (
        .clk   (gated_clk),
        .en    (macro_en[4]),
        .we    (macro_we[4]),
        .addr  (macro_addr[39:32]),
        .wdata (ring_line),
        .rdata (macro_rdata[1279:1024])
    );

    sram_sp_256x256 u_trace_q1_k2 (
        .clk   (gated_clk),
        .en    (macro_en[5]),
        .we    (macro_we[5]),
        .addr  (macro_addr[47:40]),
        .wdata (ring_line),
        .rdata (macro_rdata[1535:1280])
    );

    sram_sp_256x256 u_trace_q2_k0 (
        .clk   (gated_clk),
        .en    (macro_en[6]),
        .we    (macro_we[6]),
        .addr  (macro_addr[55:48]),
        .wdata (ring_line),
        .rdata (macro_rdata[1791:1536])
    );

    sram_sp_256x256 u_trace_q2_k1 (
        .clk   (gated_clk),
        .en    (macro_en[7]),
        .we    (macro_we[7]),
        .addr  (macro_addr[63:56]),
        .wdata (ring_line),
        .rdata (macro_rdata[2047:1792])
    );

    sram_sp_256x256 u_trace_q2_k2 (
        .clk   (gated_clk),
        .en    (macro_en[8]),
        .we    (macro_we[8]),
        .addr  (macro_addr[71:64]),
        .wdata (ring_line),
        .rdata (macro_rdata[2303:2048])
    );

    sram_sp_256x256 u_trace_q3_k0 (
        .clk   (gated_clk),
        .en    (macro_en[9]),
        .we    (macro_we[9]),
        .addr  (macro_addr[79:72]),
        .wdata (ring_line),
        .rdata (macro_rdata[2559:2304])
    );

    sram_sp_256x256 u_trace_q3_k1 (
        .clk   (gated_clk),
        .en    (macro_en[10]),
        .we    (macro_we[10]),
        .addr  (macro_addr[87:80]),
        .wdata (ring_line),
        .rdata (macro_rdata[2815:2560])
    );

    sram_sp_256x256 u_trace_q3_k2 (
        .clk   (gated_clk),
        .en    (macro_en[11]),
        .we    (macro_we[11]),
        .addr  (macro_addr[95:88]),
        .wdata (ring_line),
        .rdata (macro_rdata[3071:2816])
    );

endmodule
