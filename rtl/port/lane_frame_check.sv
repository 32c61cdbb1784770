// Row, run and group tracking of the ingress stream, with the frame checks.
// Every valid word is classed as TOH, POH or payload, and a change of class
// starts a new run. The group counts words modulo 96 within a run and the
// column count saturates at four, which is all the length checks need.
// A word is live when it belongs to a good frame, which only an ing_sof at
// the first word of a TOH run can open, and only after initialization. Rows
// count TOH runs from the last ing_sof and wrap after row 9. The frame count
// numbers rows by their content instead, so that a frame without ing_sof is
// found whatever broke the frame before it.
// We also keep here whether the next good frame must restart the
// compensation.
module lane_frame_check (
    input  logic       clk,
    input  logic       rst,
    input  logic       init_done,

    input  logic       valid,
    input  logic       sof,
    input  logic       toh,
    input  logic       poh,

    output logic       live,
    output logic       frame_start,
    output logic       frame_count,
    output logic       frame_discard,
    output logic       run_end,
    output logic       compensation_restart,
    output logic [3:0] row,
    output logic [6:0] group
);

    localparam logic [1:0] NONE    = 2'd0;
    localparam logic [1:0] TOH     = 2'd1;
    localparam logic [1:0] POH     = 2'd2;
    localparam logic [1:0] PAYLOAD = 2'd3;

    logic [1:0] last_kind;
    logic [6:0] next_group;
    logic [2:0] columns;
    logic [3:0] row_count;
    logic       in_frame;

    // word class
    logic       both_markers;
    logic [1:0] kind;
    logic       run_start;
    logic       toh_opens;

    assign both_markers = toh & poh;

    always_comb begin
        if (both_markers) begin
            kind = NONE;
        end else if (toh) begin
            kind = TOH;
        end else if (poh) begin
            kind = POH;
        end else begin
            kind = PAYLOAD;
        end
    end

    assign run_start = kind != last_kind;
    assign toh_opens = run_start & (kind == TOH);

    assign group = run_start ? 7'd0 : next_group;

    always_comb begin
        if (toh_opens) begin
            row = (sof || row_count == 4'd9) ? 4'd1 : row_count + 4'd1;
        end else begin
            row = row_count;
        end
    end

    // length of the run that just ended
    logic toh_complete;
    logic poh_complete;
    logic payload_complete;

    assign toh_complete     = (last_kind == TOH) & (columns == 3'd3) & (next_group == 7'd0);
    assign poh_complete     = (last_kind == POH) & (columns == 3'd1) & (next_group == 7'd0);
    assign payload_complete = (last_kind == PAYLOAD) & columns[2] & (next_group == 7'd0);

    // rule breaks
    logic overrun;
    logic bad_toh_start;
    logic bad_poh_start;
    logic bad_payload_start;
    logic missing_sof;
    logic early_sof;
    logic misplaced_sof;
    logic breaks;
    logic opens;

    assign overrun           = !run_start & (((kind == TOH) & (columns == 3'd3)) | ((kind == POH) & (columns == 3'd1)));
    assign bad_toh_start     = toh_opens & !payload_complete;
    assign bad_poh_start     = run_start & (kind == POH) & !toh_complete;
    assign bad_payload_start = run_start & (kind == PAYLOAD) & !poh_complete;
    assign missing_sof       = toh_opens & !sof & (row_count == 4'd9);
    assign early_sof         = toh_opens & sof & (row_count != 4'd9);
    assign misplaced_sof     = sof & !toh_opens;

    assign breaks = both_markers | overrun | bad_toh_start | bad_poh_start | bad_payload_start
                  | missing_sof | early_sof | misplaced_sof;

    assign opens = toh_opens & sof & init_done;

    // A frame passes at every word that opens a good frame and, once a frame
    // has opened after reset, at row 2 of every frame that arrives without
    // ing_sof, so that the transmit frame number counts every frame once,
    // whatever the frame before it held. For this count a row starts at a TOH
    // word that follows at least one column of payload words, which follow at
    // least one column of TOH words since the last row start; POH words and
    // words with both markers count for neither. An ing_sof on the first word
    // of a TOH run starts row 1. Runs of wrong length and markers that stray
    // on fewer than a column of words in a row thus leave the row count
    // right. A row that starts after row 9 without ing_sof is row 1 of a
    // frame without ing_sof, and the count comes at the start of its row 2,
    // when that has no ing_sof either.
    localparam logic [6:0] COLUMN = 7'd96;

    logic       framed;
    logic       content_payload;
    logic [6:0] content_words;
    logic [3:0] content_row;
    logic       row1_missing;
    logic       sof_row;
    logic       content_row_start;

    assign sof_row           = toh_opens & sof;
    assign content_row_start = (kind == TOH) & content_payload & (content_words == COLUMN);
    assign frame_count       = valid & (opens | (framed & content_row_start & !sof & row1_missing
                                                 & (content_row == 4'd1)));

    always_ff @(posedge clk) begin
        if (rst) begin
            framed          <= 1'b0;
            content_payload <= 1'b0;
            content_words   <= '0;
            content_row     <= '0;
            row1_missing    <= 1'b0;
        end else if (valid) begin
            framed <= framed | opens;
            if (sof_row || content_row_start) begin
                content_payload <= 1'b0;
                content_words   <= 7'd1;
                content_row     <= (sof_row || content_row == 4'd9) ? 4'd1 : content_row + 4'd1;
                row1_missing    <= !sof_row & (content_row == 4'd9);
            end else if (!content_payload && kind == TOH) begin
                content_payload <= content_words == COLUMN - 7'd1;
                content_words   <= (content_words == COLUMN - 7'd1) ? 7'd0 : content_words + 7'd1;
            end else if (content_payload && kind == PAYLOAD && content_words != COLUMN) begin
                content_words <= content_words + 7'd1;
            end
        end
    end

    assign live          = valid & (opens | (in_frame & !breaks));
    assign frame_start   = valid & opens;
    assign frame_discard = valid & in_frame & breaks;
    assign run_end       = live & run_start & (kind == PAYLOAD);

    // run position
    logic       column_end;
    logic [2:0] run_columns;

    assign column_end  = group == 7'd95;
    assign run_columns = run_start ? 3'd0 : columns;

    always_ff @(posedge clk) begin
        if (rst) begin
            last_kind  <= NONE;
            next_group <= '0;
            columns    <= '0;
            row_count  <= '0;
            in_frame   <= 1'b0;
        end else if (valid) begin
            last_kind  <= kind;
            next_group <= column_end ? 7'd0 : group + 7'd1;
            columns    <= (column_end && run_columns != 3'd4) ? run_columns + 3'd1 : run_columns;
            row_count  <= row;
            in_frame   <= opens | (in_frame & !breaks);
        end
    end

    // compensation restart
    logic b3_sent;
    logic restart_pending;
    logic restart_next;

    // A frame lost before any of its B3 bytes went out rewritten leaves the
    // old compensation stale. The discard can fall on the word that opens the
    // next frame (early ing_sof), so the new frame takes the combined term.
    assign restart_next = restart_pending | (frame_discard & !b3_sent);

    always_ff @(posedge clk) begin
        if (rst) begin
            b3_sent              <= 1'b0;
            restart_pending      <= 1'b1;
            compensation_restart <= 1'b0;
        end else if (valid) begin
            if (opens) begin
                b3_sent              <= 1'b0;
                restart_pending      <= 1'b0;
                compensation_restart <= restart_next;
            end else begin
                b3_sent         <= b3_sent | (live & (kind == POH) & (row == 4'd2));
                restart_pending <= restart_next;
            end
        end
    end

endmodule
