// Defect summary: per-port defect counts, sticky bits, top registers and alarms
//
// The partitions report how many slots raised and cleared each defect type in
// a cycle, and each count of active slots follows those reports. The sticky
// bits record raised defects and reported frame events until software clears
// them, and the alarm outputs are registered from the counts and sticky bits.
module defect_summary (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              init_done,

    // defect ports of the partitions
    input  logic [3:0]        dfc_valid,
    input  logic [63:0]       dfc_up,
    input  logic [63:0]       dfc_down,
    input  logic [3:0]        dfc_frame,

    // top registers
    input  logic              req,
    input  logic              write,
    input  logic [15:0]       addr,
    input  logic [31:0]       wdata,
    output logic              ack,
    output logic              err,
    output logic [31:0]       rdata,

    // alarms
    output logic [3:0]        alm_path,
    output logic [3:0]        alm_tc,
    output logic [3:0]        alm_frame
);

    localparam logic [31:0] ID = 32'h7C31_0004;

    logic                   rst_n_q;

    logic [3:0]             report_valid;
    logic [63:0]            report_up;
    logic [63:0]            report_down;
    logic [3:0]             report_frame;

    logic [319:0]           count;
    logic [31:0]            active;
    logic [31:0]            defect_raised;
    logic [3:0]             frame_sticky;
    logic [31:0]            defect_sticky;
    logic [3:0]             frame_clear;
    logic [31:0]            defect_clear;

    logic                   is_id;
    logic                   is_status;
    logic                   is_frame;
    logic                   is_defect;
    logic                   is_count;
    logic                   readable;
    logic                   writable;
    logic [31:0]            read_value;

    // The reset is copied here for the frame bits, the answer and the alarms,
    // and once more in each entry, so that no reset net reaches more than a
    // few tens of flops. Synthesis would merge the copies, which all load the
    // same net on the same clock, so each is kept.
    (* keep *)
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // partition reports, registered beside the boundary
    always_ff @(posedge clk) begin
        report_valid <= dfc_valid;
        report_up <= dfc_up;
        report_down <= dfc_down;
        report_frame <= dfc_frame;
    end

    // Entry i = 8q + t holds defect type t of port q, with its count in
    // count[10i +: 10] and its two-bit report fields at report_up[2i +: 2].
    for (genvar i = 0; i < 32; i++) begin : entry
        logic       rst_n_q;
        logic [2:0] change;

        (* keep *)
        always_ff @(posedge clk) begin
            rst_n_q <= rst_n;
        end

        assign change = {1'b0, report_up[2*i +: 2]} - {1'b0, report_down[2*i +: 2]};

        always_ff @(posedge clk) begin
            if (!rst_n_q) begin
                count[10*i +: 10] <= '0;
            end else if (report_valid[i/8]) begin
                count[10*i +: 10] <= count[10*i +: 10] + {{7{change[2]}}, change};
            end
        end

        assign active[i] = count[10*i +: 10] != 10'd0;
        assign defect_raised[i] = report_valid[i/8] & (report_up[2*i +: 2] != 2'd0);

        // defect sticky bit
        always_ff @(posedge clk) begin
            if (!rst_n_q) begin
                defect_sticky[i] <= 1'b0;
            end else begin
                defect_sticky[i] <= defect_raised[i] | (defect_sticky[i] & ~defect_clear[i]);
            end
        end
    end

    // register decode
    assign is_id = addr == 16'h0000;
    assign is_status = addr == 16'h0001;
    assign is_frame = addr == 16'h0002;
    assign is_defect = addr == 16'h0003;
    assign is_count = addr[15:5] == 11'h008;
    assign writable = is_frame | is_defect;
    assign readable = is_id | is_status | writable | is_count;

    // sticky bits, where a set in the cycle of a clearing write wins
    assign frame_clear = {4{req & write & is_frame}} & wdata[3:0];
    assign defect_clear = {32{req & write & is_defect}} & wdata;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            frame_sticky <= '0;
        end else begin
            frame_sticky <= report_frame | (frame_sticky & ~frame_clear);
        end
    end

    // read data
    always_comb begin
        if (is_id) begin
            read_value = ID;
        end else if (is_status) begin
            read_value = {31'd0, init_done};
        end else if (is_frame) begin
            read_value = {28'd0, frame_sticky};
        end else if (is_defect) begin
            read_value = defect_sticky;
        end else begin
            read_value = {22'd0, count[10*addr[4:0] +: 10]};
        end
    end

    // Writes answer with zero data, since the ring returns the write data.
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            ack <= 1'b0;
        end else begin
            ack <= req;
        end
    end

    always_ff @(posedge clk) begin
        err <= write ? ~writable : ~readable;
        rdata <= (write | ~readable) ? 32'd0 : read_value;
    end

    // Types 0 to 4 are path defects and 5 to 7 TC defects.
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            alm_path <= '0;
            alm_tc <= '0;
            alm_frame <= '0;
        end else begin
            alm_path <= {|active[28:24], |active[20:16], |active[12:8], |active[4:0]};
            alm_tc <= {|active[31:29], |active[23:21], |active[15:13], |active[7:5]};
            alm_frame <= frame_sticky;
        end
    end

endmodule
