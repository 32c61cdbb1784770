// C2 signal label of one slot. The early stage counts consecutive equal
// labels and accepts one after five frames. One step later the accepted label
// gives VC-AIS, UNEQ-P and PLM-P.
module engine_label_unit (
    input  logic        clk,
    input  logic        advance,

    // early stage
    input  logic        head,
    input  logic [7:0]  received,
    input  logic [7:0]  expected,
    input  logic [15:0] label,
    input  logic [15:0] counts,
    output logic [15:0] label_next,
    output logic [15:0] counts_next,

    // one step later
    input  logic [15:0] path,
    output logic [15:0] path_next,
    output logic [2:0]  defects_old,
    output logic [2:0]  defects_new,
    output logic        ais_cause
);

    // counts page bits
    localparam int COUNT = 4;
    localparam int VALID = 7;

    // acceptance
    logic [7:0] candidate;
    logic [7:0] accepted;
    logic [2:0] count;
    logic       valid;
    logic [2:0] count_next;
    logic [7:0] accepted_next;
    logic       valid_next;

    assign accepted  = label[7:0];
    assign candidate = label[15:8];
    assign count     = counts[COUNT +: 3];
    assign valid     = counts[VALID];

    always_comb begin
        if (!head) begin
            count_next = 3'd0;
        end else if (received != candidate) begin
            count_next = 3'd1;
        end else if (count == 3'd5) begin
            count_next = 3'd5;
        end else begin
            count_next = count + 3'd1;
        end
    end

    assign accepted_next = !head ? 8'h00 : (count_next == 3'd5) ? received : accepted;
    assign valid_next    = head & (valid | (count_next == 3'd5));
    assign label_next    = head ? {received, accepted_next} : 16'h0000;

    always_comb begin
        counts_next              = counts;
        counts_next[COUNT +: 3]  = count_next;
        counts_next[VALID]       = valid_next;
    end

    // defects from the accepted label
    logic [7:0] accepted_late;
    logic [7:0] expected_late;
    logic       valid_late;

    always_ff @(posedge clk) begin
        if (advance) begin
            accepted_late <= accepted_next;
            expected_late <= expected;
            valid_late    <= valid_next;
        end
    end

    logic vc_ais;
    logic uneq;
    logic plm;
    logic special;

    assign special = (accepted_late == 8'h00) | (accepted_late == 8'h01) | (accepted_late == 8'hFF);
    assign vc_ais  = valid_late & (accepted_late == 8'hFF);
    assign uneq    = valid_late & (accepted_late == 8'h00);
    assign plm     = valid_late & !special & (accepted_late != expected_late) & (expected_late != 8'h01);

    assign path_next   = {path[15:3], plm, uneq, vc_ais};
    assign defects_old = path[2:0];
    assign defects_new = {plm, uneq, vc_ais};
    assign ais_cause   = uneq | plm | path[3];

endmodule
