// Four port partitions with trace compare, ring slave and defect summary
module tcm_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // ingress lanes, one group per port
    input  logic        ing0_valid,
    input  logic        ing0_sof,
    input  logic        ing0_toh,
    input  logic        ing0_poh,
    input  logic [63:0] ing0_data,
    input  logic        ing1_valid,
    input  logic        ing1_sof,
    input  logic        ing1_toh,
    input  logic        ing1_poh,
    input  logic [63:0] ing1_data,
    input  logic        ing2_valid,
    input  logic        ing2_sof,
    input  logic        ing2_toh,
    input  logic        ing2_poh,
    input  logic [63:0] ing2_data,
    input  logic        ing3_valid,
    input  logic        ing3_sof,
    input  logic        ing3_toh,
    input  logic        ing3_poh,
    input  logic [63:0] ing3_data,

    // egress lanes
    output logic        egr0_valid,
    output logic        egr0_sof,
    output logic        egr0_toh,
    output logic        egr0_poh,
    output logic [63:0] egr0_data,
    output logic        egr1_valid,
    output logic        egr1_sof,
    output logic        egr1_toh,
    output logic        egr1_poh,
    output logic [63:0] egr1_data,
    output logic        egr2_valid,
    output logic        egr2_sof,
    output logic        egr2_toh,
    output logic        egr2_poh,
    output logic [63:0] egr2_data,
    output logic        egr3_valid,
    output logic        egr3_sof,
    output logic        egr3_toh,
    output logic        egr3_poh,
    output logic [63:0] egr3_data,

    // system timing
    input  logic        fsync,
    input  logic        sec_tick,

    // alarms, one bit per port
    output logic [3:0]  alm_path,
    output logic [3:0]  alm_tc,
    output logic [3:0]  alm_frame,

    // register ring
    input  logic        ring_in_valid,
    input  logic        ring_in_resp,
    input  logic        ring_in_write,
    input  logic        ring_in_err,
    input  logic [19:0] ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_resp,
    output logic        ring_out_write,
    output logic        ring_out_err,
    output logic [19:0] ring_out_addr,
    output logic [31:0] ring_out_data,

    // scan: chains 0 to 7 run through the core domain, chain 8 through the ring domain
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    logic              core_rst_n;
    logic              init_done;

    logic              fsync_pin;
    logic              sec_tick_pin;
    logic              fsync_port;
    logic              sec_tick_port;

    logic              access_write;
    logic [17:0]       access_addr;
    logic [31:0]       access_wdata;
    logic              top_req;
    logic              top_ack;
    logic              top_err;
    logic [31:0]       top_rdata;
    logic              trace_start;
    logic              trace_done;
    logic [31:0]       trace_rdata;

    logic [3:0]        reg_req;
    logic [3:0]        reg_ack;
    logic [3:0]        reg_err;
    logic [127:0]      reg_rdata;

    logic [3:0]        trc_req;
    logic [31:0]       trc_pos;
    logic [11:0]       trc_en;
    logic [11:0]       trc_kind;
    logic [47:0]       trc_index;
    logic [95:0]       trc_byte;
    logic [3:0]        trc_rsp_valid;
    logic [11:0]       trc_rsp_match;
    logic [95:0]       trc_rsp_byte;

    logic [3:0]        dfc_valid;
    logic [63:0]       dfc_up;
    logic [63:0]       dfc_down;
    logic [3:0]        dfc_frame;

    logic [39:0]       scan_chain;
    logic              unused_scan_in;

    // The partitions synchronize rst_n themselves, and this copy serves the
    // top's own core logic.
    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_raw (rst_n),
        .rst_n     (core_rst_n)
    );

    // Frame sync and tick pass two registers, one beside the pins and one
    // that fans out, so every partition sees them in the same cycle.
    always_ff @(posedge clk) begin
        fsync_pin <= fsync;
        sec_tick_pin <= sec_tick;
        fsync_port <= fsync_pin;
        sec_tick_port <= sec_tick_pin;
    end

    // scan chains 0 to 7 through the four partitions
    assign scan_chain[7:0] = scan_in[7:0];
    assign scan_out[7:0] = scan_chain[39:32];

    // Chain 8 is stitched through the ring-domain flops by the scan flow.
    assign unused_scan_in = scan_in[8];
    assign scan_out[8] = 1'b0;

    // partitions
    tcm_port u_port0 (
        .clk           (clk),
        .rst_n         (rst_n),
        .ing_valid     (ing0_valid),
        .ing_sof       (ing0_sof),
        .ing_toh       (ing0_toh),
        .ing_poh       (ing0_poh),
        .ing_data      (ing0_data),
        .egr_valid     (egr0_valid),
        .egr_sof       (egr0_sof),
        .egr_toh       (egr0_toh),
        .egr_poh       (egr0_poh),
        .egr_data      (egr0_data),
        .fsync         (fsync_port),
        .sec_tick      (sec_tick_port),
        .reg_req       (reg_req[0]),
        .reg_write     (access_write),
        .reg_addr      (access_addr[15:0]),
        .reg_wdata     (access_wdata),
        .reg_ack       (reg_ack[0]),
        .reg_err       (reg_err[0]),
        .reg_rdata     (reg_rdata[31:0]),
        .trc_req       (trc_req[0]),
        .trc_pos       (trc_pos[7:0]),
        .trc_en        (trc_en[2:0]),
        .trc_kind      (trc_kind[2:0]),
        .trc_index     (trc_index[11:0]),
        .trc_byte      (trc_byte[23:0]),
        .trc_rsp_valid (trc_rsp_valid[0]),
        .trc_rsp_match (trc_rsp_match[2:0]),
        .trc_rsp_byte  (trc_rsp_byte[23:0]),
        .dfc_valid     (dfc_valid[0]),
        .dfc_up        (dfc_up[15:0]),
        .dfc_down      (dfc_down[15:0]),
        .dfc_frame     (dfc_frame[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_chain[7:0]),
        .scan_out      (scan_chain[15:8])
    );

    tcm_port u_port1 (
        .clk           (clk),
        .rst_n         (rst_n),
        .ing_valid     (ing1_valid),
        .ing_sof       (ing1_sof),
        .ing_toh       (ing1_toh),
        .ing_poh       (ing1_poh),
        .ing_data      (ing1_data),
        .egr_valid     (egr1_valid),
        .egr_sof       (egr1_sof),
        .egr_toh       (egr1_toh),
        .egr_poh       (egr1_poh),
        .egr_data      (egr1_data),
        .fsync         (fsync_port),
        .sec_tick      (sec_tick_port),
        .reg_req       (reg_req[1]),
        .reg_write     (access_write),
        .reg_addr      (access_addr[15:0]),
        .reg_wdata     (access_wdata),
        .reg_ack       (reg_ack[1]),
        .reg_err       (reg_err[1]),
        .reg_rdata     (reg_rdata[63:32]),
        .trc_req       (trc_req[1]),
        .trc_pos       (trc_pos[15:8]),
        .trc_en        (trc_en[5:3]),
        .trc_kind      (trc_kind[5:3]),
        .trc_index     (trc_index[23:12]),
        .trc_byte      (trc_byte[47:24]),
        .trc_rsp_valid (trc_rsp_valid[1]),
        .trc_rsp_match (trc_rsp_match[5:3]),
        .trc_rsp_byte  (trc_rsp_byte[47:24]),
        .dfc_valid     (dfc_valid[1]),
        .dfc_up        (dfc_up[31:16]),
        .dfc_down      (dfc_down[31:16]),
        .dfc_frame     (dfc_frame[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_chain[15:8]),
        .scan_out      (scan_chain[23:16])
    );

    tcm_port u_port2 (
        .clk           (clk),
        .rst_n         (rst_n),
        .ing_valid     (ing2_valid),
        .ing_sof       (ing2_sof),
        .ing_toh       (ing2_toh),
        .ing_poh       (ing2_poh),
        .ing_data      (ing2_data),
        .egr_valid     (egr2_valid),
        .egr_sof       (egr2_sof),
        .egr_toh       (egr2_toh),
        .egr_poh       (egr2_poh),
        .egr_data      (egr2_data),
        .fsync         (fsync_port),
        .sec_tick      (sec_tick_port),
        .reg_req       (reg_req[2]),
        .reg_write     (access_write),
        .reg_addr      (access_addr[15:0]),
        .reg_wdata     (access_wdata),
        .reg_ack       (reg_ack[2]),
        .reg_err       (reg_err[2]),
        .reg_rdata     (reg_rdata[95:64]),
        .trc_req       (trc_req[2]),
        .trc_pos       (trc_pos[23:16]),
        .trc_en        (trc_en[8:6]),
        .trc_kind      (trc_kind[8:6]),
        .trc_index     (trc_index[35:24]),
        .trc_byte      (trc_byte[71:48]),
        .trc_rsp_valid (trc_rsp_valid[2]),
        .trc_rsp_match (trc_rsp_match[8:6]),
        .trc_rsp_byte  (trc_rsp_byte[71:48]),
        .dfc_valid     (dfc_valid[2]),
        .dfc_up        (dfc_up[47:32]),
        .dfc_down      (dfc_down[47:32]),
        .dfc_frame     (dfc_frame[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_chain[23:16]),
        .scan_out      (scan_chain[31:24])
    );

    tcm_port u_port3 (
        .clk           (clk),
        .rst_n         (rst_n),
        .ing_valid     (ing3_valid),
        .ing_sof       (ing3_sof),
        .ing_toh       (ing3_toh),
        .ing_poh       (ing3_poh),
        .ing_data      (ing3_data),
        .egr_valid     (egr3_valid),
        .egr_sof       (egr3_sof),
        .egr_toh       (egr3_toh),
        .egr_poh       (egr3_poh),
        .egr_data      (egr3_data),
        .fsync         (fsync_port),
        .sec_tick      (sec_tick_port),
        .reg_req       (reg_req[3]),
        .reg_write     (access_write),
        .reg_addr      (access_addr[15:0]),
        .reg_wdata     (access_wdata),
        .reg_ack       (reg_ack[3]),
        .reg_err       (reg_err[3]),
        .reg_rdata     (reg_rdata[127:96]),
        .trc_req       (trc_req[3]),
        .trc_pos       (trc_pos[31:24]),
        .trc_en        (trc_en[11:9]),
        .trc_kind      (trc_kind[11:9]),
        .trc_index     (trc_index[47:36]),
        .trc_byte      (trc_byte[95:72]),
        .trc_rsp_valid (trc_rsp_valid[3]),
        .trc_rsp_match (trc_rsp_match[11:9]),
        .trc_rsp_byte  (trc_rsp_byte[95:72]),
        .dfc_valid     (dfc_valid[3]),
        .dfc_up        (dfc_up[63:48]),
        .dfc_down      (dfc_down[63:48]),
        .dfc_frame     (dfc_frame[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_chain[31:24]),
        .scan_out      (scan_chain[39:32])
    );

    // top units
    trace_compare u_trace (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .init_done     (init_done),
        .trc_req       (trc_req),
        .trc_pos       (trc_pos),
        .trc_en        (trc_en),
        .trc_kind      (trc_kind),
        .trc_index     (trc_index),
        .trc_byte      (trc_byte),
        .trc_rsp_valid (trc_rsp_valid),
        .trc_rsp_match (trc_rsp_match),
        .trc_rsp_byte  (trc_rsp_byte),
        .ring_start    (trace_start),
        .ring_write    (access_write),
        .ring_port     (access_addr[17:16]),
        .ring_third    (access_addr[15:14]),
        .ring_pos      (access_addr[13:6]),
        .ring_word     (access_addr[5:3]),
        .ring_wdata    (access_wdata),
        .ring_done     (trace_done),
        .ring_rdata    (trace_rdata)
    );

    ring_slave u_ring (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .init_done      (init_done),
        .ring_in_valid  (ring_in_valid),
        .ring_in_resp   (ring_in_resp),
        .ring_in_write  (ring_in_write),
        .ring_in_err    (ring_in_err),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_resp  (ring_out_resp),
        .ring_out_write (ring_out_write),
        .ring_out_err   (ring_out_err),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .reg_req        (reg_req),
        .reg_ack        (reg_ack),
        .reg_err        (reg_err),
        .reg_rdata      (reg_rdata),
        .top_req        (top_req),
        .top_ack        (top_ack),
        .top_err        (top_err),
        .top_rdata      (top_rdata),
        .trace_start    (trace_start),
        .trace_done     (trace_done),
        .trace_rdata    (trace_rdata)
    );

    defect_summary u_defect (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .init_done (init_done),
        .dfc_valid (dfc_valid),
        .dfc_up    (dfc_up),
        .dfc_down  (dfc_down),
        .dfc_frame (dfc_frame),
        .req       (top_req),
        .write     (access_write),
        .addr      (access_addr[15:0]),
        .wdata     (access_wdata),
        .ack       (top_ack),
        .err       (top_err),
        .rdata     (top_rdata),
        .alm_path  (alm_path),
        .alm_tc    (alm_tc),
        .alm_frame (alm_frame)
    );

endmodule
