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

endmodule
