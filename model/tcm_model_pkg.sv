// Word-level reference model of one tcm_port partition
package tcm_model_pkg;

    localparam int SLOTS = 768;
    localparam int POSITIONS = 256;
    localparam int GROUPS = 96;
    localparam int TOH_WORDS = 288;
    localparam int POH_WORDS = 96;
    localparam int MIN_PAYLOAD_WORDS = 384;
    localparam int MULTIFRAME = 76;
    localparam int MAX_ENTRIES = 128;

    // Word kinds
    localparam int KIND_NONE = 0;
    localparam int KIND_TOH = 1;
    localparam int KIND_POH = 2;
    localparam int KIND_PAYLOAD = 3;
    localparam int KIND_BOTH = 4;

    // Configuration word
    localparam int TYPE_OFF = 0;
    localparam int TYPE_STS1 = 1;
    localparam int TYPE_STS3C = 2;
    localparam int TYPE_STSNC = 3;
    localparam int TC_OFF = 0;
    localparam int TC_MONITOR = 1;
    localparam int TC_TERMINATE = 2;
    localparam int TC_ORIGINATE = 3;
    localparam int CFG_HEAD = 2;
    localparam int CFG_B3_OFF = 10;
    localparam int CFG_TIM_EN = 21;
    localparam int CFG_TC_TIM_EN = 22;
    localparam int CFG_AIS_FORCE = 23;
    localparam int CFG_AIS_AUTO = 24;
    localparam int CFG_G1_INS = 25;
    localparam int CFG_TC_RDI_TX = 26;
    localparam int CFG_TC_ODI_TX = 27;

    // SLOT_STATUS bits, also the defect types 0 to 7
    localparam int STATUS_VC_AIS = 0;
    localparam int STATUS_UNEQ_P = 1;
    localparam int STATUS_PLM_P = 2;
    localparam int STATUS_TIM_P = 3;
    localparam int STATUS_RDI_P = 4;
    localparam int STATUS_LTC = 5;
    localparam int STATUS_TC_TIM = 6;
    localparam int STATUS_TC_UNEQ = 7;
    localparam int STATUS_TC_RDI = 8;
    localparam int STATUS_ODI = 9;
    localparam int STATUS_INC_AIS = 10;
    localparam int STATUS_TC_REI = 11;
    localparam int STATUS_OEI = 12;

    // The per-slot state lives here, indexed by model instance, because Icarus 13
    // writes every element when one element of an array member of a class is
    // assigned. Each PortModel takes the next row of these arrays. Loop
    // variables are declared at the top of each method, because Icarus 13
    // crashes when a for-loop variable is passed to a method.
    localparam int MAX_MODELS = 24;
    int models_made = 0;

    // Configuration and trace lines
    logic [31:0] slot_config [MAX_MODELS][SLOTS];
    logic [255:0] slot_trace [MAX_MODELS][SLOTS];

    // Lane: AIS flags, parity, compensation, page S, queue
    logic slot_ais_active [MAX_MODELS][SLOTS];
    logic slot_ais_next [MAX_MODELS][SLOTS];
    logic slot_ais_decision [MAX_MODELS][SLOTS];
    logic [7:0] slot_partial [MAX_MODELS][SLOTS];
    logic [7:0] slot_compensation [MAX_MODELS][SLOTS];
    logic [7:0] slot_saved_partial [MAX_MODELS][SLOTS];
    logic [7:0] slot_saved_j1 [MAX_MODELS][SLOTS];
    logic [7:0] slot_queue [MAX_MODELS][SLOTS];

    // Page I
    logic slot_g1_insert [MAX_MODELS][SLOTS];
    logic [3:0] slot_g1_rei [MAX_MODELS][SLOTS];
    logic slot_g1_rdi [MAX_MODELS][SLOTS];
    logic slot_n1_insert [MAX_MODELS][SLOTS];
    logic [7:0] slot_n1_value [MAX_MODELS][SLOTS];
    logic slot_head [MAX_MODELS][SLOTS];

    // Path state
    logic [31:0] slot_status [MAX_MODELS][SLOTS];
    logic [3:0] slot_b3_violations [MAX_MODELS][SLOTS];
    logic slot_b3_checked [MAX_MODELS][SLOTS];
    logic [7:0] slot_c2_candidate [MAX_MODELS][SLOTS];
    logic [2:0] slot_c2_repeats [MAX_MODELS][SLOTS];
    logic slot_c2_valid [MAX_MODELS][SLOTS];
    logic [3:0] slot_j1_index [MAX_MODELS][SLOTS];
    logic slot_j1_mismatch [MAX_MODELS][SLOTS];
    logic [3:0] slot_tim_count [MAX_MODELS][SLOTS];
    logic [3:0] slot_rdi_count [MAX_MODELS][SLOTS];

    // TC sink state
    logic slot_tc_aligned [MAX_MODELS][SLOTS];
    logic [2:0] slot_tc_hunt [MAX_MODELS][SLOTS];
    logic [6:0] slot_tc_frame [MAX_MODELS][SLOTS];
    logic slot_tc_error_this [MAX_MODELS][SLOTS];
    logic slot_tc_error_last [MAX_MODELS][SLOTS];
    logic [7:0] slot_apid_byte [MAX_MODELS][SLOTS];
    logic slot_apid_mismatch [MAX_MODELS][SLOTS];
    logic [3:0] slot_tc_tim_count [MAX_MODELS][SLOTS];
    logic [3:0] slot_tc_uneq_count [MAX_MODELS][SLOTS];

    // Counters
    logic [15:0] slot_live_b3 [MAX_MODELS][SLOTS];
    logic [15:0] slot_live_tc [MAX_MODELS][SLOTS];
    logic [15:0] slot_snapshot_b3 [MAX_MODELS][SLOTS];
    logic [15:0] slot_snapshot_tc [MAX_MODELS][SLOTS];

    // Accumulator bank and the STS-Nc AIS decision by entry
    logic [7:0] entry_parity [MAX_MODELS][MAX_ENTRIES];
    logic entry_ais [MAX_MODELS][MAX_ENTRIES];

    // A state follows the observation once they have differed in `needed`
    // consecutive frames. Returns {count, state}.
    function automatic logic [4:0] persist(logic [3:0] count, logic state, logic observed, int needed);
        if (observed == state)
            return {4'd0, state};
        if (int'(count) + 1 >= needed)
            return {4'd0, observed};
        return {count + 4'd1, state};
    endfunction

    function automatic logic [15:0] saturating_add(logic [15:0] count, int amount);
        int sum;
        sum = int'(count) + amount;
        if (sum > 16'hFFFF)
            return 16'hFFFF;
        return sum[15:0];
    endfunction

    // IEC of an originated TC
    function automatic logic [3:0] iec_code(logic [3:0] violations, logic checked, logic incoming_ais);
        if (incoming_ais)
            return 4'b1110;
        if (checked && violations != 4'd0)
            return violations;
        return 4'b1001;
    endfunction

    class PortModel;

        int bank_entries;
        int port;

        // Frame tracking
        bit in_frame;
        int row;
        int run_kind;
        int run_words;
        int last_kind;
        bit skip_pending;
        bit skip_compare;
        bit config_written;
        bit restart_pending;
        bit restart_compensation;
        int transmit_frame;

        // Rows by content for the frame count, in frame or not: the row
        // (1 to 9, wrapping after 9), TOH words and then payload words since
        // the row started, whether a frame has started since reset, and
        // whether the row started after row 9 without ing_sof
        int content_row;
        int content_toh;
        int content_payload;
        bit framed;
        bit row1_missing;

        // Row 9 walks: transmit frame of the last one, frames since it, and
        // walks since the last frame that had none
        int row9_frame;
        int row9_gap;
        int walks_since_loss;

        // Frame events and sticky bits
        bit fsync_armed;
        bit sof_since_fsync;
        int event_total;
        logic [15:0] malformed_count;
        logic [15:0] missing_count;
        bit frame_error;
        bit frame_missing;
        bit acc_refused;

        function new(int acc_paths = 48);
            if (models_made == MAX_MODELS)
                $fatal(1, "tcm_model_pkg: more than %0d PortModel objects", MAX_MODELS);
            port = models_made;
            models_made++;
            bank_entries = acc_paths;
            reset();
        endfunction

        function void reset();
            int s;
            int e;

            in_frame = 1'b0;
            row = 0;
            run_kind = KIND_NONE;
            run_words = 0;
            last_kind = KIND_NONE;
            skip_pending = 1'b1;
            skip_compare = 1'b1;
            config_written = 1'b0;
            restart_pending = 1'b1;
            restart_compensation = 1'b0;
            transmit_frame = 0;
            content_row = 0;
            content_toh = 0;
            content_payload = 0;
            framed = 1'b0;
            row1_missing = 1'b0;
            row9_frame = 0;
            row9_gap = 1;
            walks_since_loss = 0;
            fsync_armed = 1'b0;
            sof_since_fsync = 1'b0;
            event_total = 0;
            malformed_count = 16'd0;
            missing_count = 16'd0;
            frame_error = 1'b0;
            frame_missing = 1'b0;
            acc_refused = 1'b0;

            // The trace memories are cleared by the top's own initialization walk.
            for (s = 0; s < SLOTS; s++) begin
                slot_config[port][s] = 32'd0;
                slot_trace[port][s] = 256'd0;
                slot_ais_active[port][s] = 1'b0;
                slot_ais_next[port][s] = 1'b0;
                slot_ais_decision[port][s] = 1'b0;
                slot_partial[port][s] = 8'd0;
                slot_compensation[port][s] = 8'd0;
                slot_saved_partial[port][s] = 8'd0;
                slot_saved_j1[port][s] = 8'd0;
                slot_queue[port][s] = 8'd0;
                slot_g1_insert[port][s] = 1'b0;
                slot_g1_rei[port][s] = 4'd0;
                slot_g1_rdi[port][s] = 1'b0;
                slot_n1_insert[port][s] = 1'b0;
                slot_n1_value[port][s] = 8'd0;
                slot_head[port][s] = 1'b0;
                slot_status[port][s] = 32'd0;
                slot_b3_violations[port][s] = 4'd0;
                slot_b3_checked[port][s] = 1'b0;
                clear_c2(s);
                clear_trace(s);
                slot_rdi_count[port][s] = 4'd0;
                clear_tc_sink(s);
                slot_live_b3[port][s] = 16'd0;
                slot_live_tc[port][s] = 16'd0;
                slot_snapshot_b3[port][s] = 16'd0;
                slot_snapshot_tc[port][s] = 16'd0;
            end
            for (e = 0; e < MAX_ENTRIES; e++) begin
                entry_parity[port][e] = 8'd0;
                entry_ais[port][e] = 1'b0;
            end
        endfunction

        // Testbench interface

`ifndef __ICARUS__
        // Icarus 13 takes no output arguments on functions. There the testbench
        // calls lane_word and access, which these two only wrap.
        function void word(bit valid, bit sof, bit toh, bit poh, bit [63:0] data,
                           output bit [63:0] egress_data);
            egress_data = lane_word(valid, sof, toh, poh, data);
        endfunction

        function bit [31:0] read_reg(bit [15:0] addr, output bit err);
            bit [32:0] answer;

            answer = access(1'b0, addr, 32'd0);
            err = answer[32];
            return answer[31:0];
        endfunction
`endif

        function bit write_reg(bit [15:0] addr, bit [31:0] data);
            bit [32:0] answer;

            answer = access(1'b1, addr, data);
            return answer[32];
        endfunction

        function void fsync();
            if (fsync_armed && !sof_since_fsync) begin
                frame_missing = 1'b1;
                missing_count = saturating_add(missing_count, 1);
                event_total++;
            end
            fsync_armed = 1'b1;
            sof_since_fsync = 1'b0;
        endfunction

        function void sec_tick();
            int s;

            for (s = 0; s < SLOTS; s++) begin
                slot_snapshot_b3[port][s] = slot_live_b3[port][s];
                slot_snapshot_tc[port][s] = slot_live_tc[port][s];
                slot_live_b3[port][s] = 16'd0;
                slot_live_tc[port][s] = 16'd0;
            end
        endfunction

        function void set_trace_line(int slot, bit [255:0] line);
            slot_trace[port][slot] = line;
        endfunction

        function int defect_count(int defect_type);
            int s;
            int count;

            count = 0;
            if (defect_type < STATUS_VC_AIS || defect_type > STATUS_TC_UNEQ)
                return 0;
            for (s = 0; s < SLOTS; s++)
                if (status_bit(s, defect_type))
                    count++;
            return count;
        endfunction

        function int frame_events();
            return event_total;
        endfunction

        function bit ais_active(int slot);
            return slot_ais_active[port][slot];
        endfunction

        // Configuration fields

        function int slot_type(int s);
            logic [31:0] value;

            value = slot_config[port][s];
            return int'(value[1:0]);
        endfunction

        function logic config_bit(int s, int index);
            logic [31:0] value;

            value = slot_config[port][s];
            return value[index];
        endfunction

        function int entry_of(int s);
            logic [31:0] value;

            value = slot_config[port][s];
            return int'(value[9:3]);
        endfunction

        function logic [7:0] expected_c2(int s);
            logic [31:0] value;

            value = slot_config[port][s];
            return value[18:11];
        endfunction

        function int tc_mode(int s);
            logic [31:0] value;

            value = slot_config[port][s];
            return int'(value[20:19]);
        endfunction

        // Only the third-0 slot of an STS-3c carries the path overhead.
        function bit is_head(int s);
            case (slot_type(s))
                TYPE_STS1: return 1'b1;
                TYPE_STS3C: return s < POSITIONS;
                TYPE_STSNC: return config_bit(s, CFG_HEAD);
                default: return 1'b0;
            endcase
        endfunction

        // B3 is not checked for an STS-Nc whose entry lies beyond the bank.
        function bit refused(int s);
            return slot_type(s) == TYPE_STSNC && config_bit(s, CFG_B3_OFF);
        endfunction

        // Slot status

        function logic status_bit(int s, int index);
            logic [31:0] value;

            value = slot_status[port][s];
            return value[index];
        endfunction

        function void put_status_bit(int s, int index, logic bit_value);
            logic [31:0] value;

            value = slot_status[port][s];
            value[index] = bit_value;
            slot_status[port][s] = value;
        endfunction

        function void put_status_c2(int s, logic [7:0] c2);
            logic [31:0] value;

            value = slot_status[port][s];
            value[23:16] = c2;
            slot_status[port][s] = value;
        endfunction

        // Lane

        function bit [63:0] lane_word(bit valid, bit sof, bit toh, bit poh, bit [63:0] data);
            int lane;
            int kind;
            int group;
            bit [63:0] egress;

            // Egress data of an invalid word is undefined at the partition.
            if (!valid)
                return data;

            if (sof)
                sof_since_fsync = 1'b1;

            if (toh && poh)
                kind = KIND_BOTH;
            else if (toh)
                kind = KIND_TOH;
            else if (poh)
                kind = KIND_POH;
            else
                kind = KIND_PAYLOAD;

            if (track_frame(kind, sof))
                run_walk(row);
            last_kind = kind;

            if (!in_frame)
                return data;

            group = (run_words - 1) % GROUPS;
            for (lane = 0; lane < 8; lane++)
                egress[8*lane +: 8] = lane_byte(8 * group + lane, data[8*lane +: 8]);
            return egress;
        endfunction

        // Follows the row structure and applies the frame checks. Returns 1 on
        // the word that ends a 96-word POH run of a frame that stays good.
        function bit track_frame(int kind, bit sof);
            bit run_start;
            bit broken;
            bit run_ended;

            run_start = kind != last_kind;
            broken = 1'b0;
            run_ended = 1'b0;

            // A frame that arrives without ing_sof still moves the transmit
            // frame number on, once a frame has started after reset, whatever
            // the frame before it held. Rows are told by content here: a row
            // starts at a TOH word after at least one column of payload words
            // that came after at least one column of TOH words, and at an
            // ing_sof on the first word of a TOH run (row 1). A row after row
            // 9 without ing_sof is row 1 of a frame without ing_sof, which
            // counts at its row 2 when that has no ing_sof either.
            count_rows(kind, sof && kind == KIND_TOH && run_start);

            // Rules
            if (in_frame) begin
                if (kind == KIND_BOTH)
                    broken = 1'b1;
                else if (sof)
                    broken = !(kind == KIND_TOH && run_start && row == 9 && payload_complete());
                else if (!run_start)
                    broken = (kind == KIND_TOH && run_words == TOH_WORDS)
                          || (kind == KIND_POH && run_words == POH_WORDS);
                else if (kind == KIND_TOH)
                    broken = row == 9 || !payload_complete();
                else if (kind == KIND_POH)
                    broken = run_kind != KIND_TOH || run_words != TOH_WORDS;
                else begin
                    broken = run_kind != KIND_POH || run_words != POH_WORDS;
                    run_ended = !broken;
                end
                if (broken)
                    discard_frame();
            end

            // New frame, or next word of this one
            if (sof && kind == KIND_TOH && run_start)
                start_frame();
            else if (in_frame) begin
                if (kind == run_kind)
                    run_words++;
                else begin
                    if (kind == KIND_TOH)
                        row++;
                    run_kind = kind;
                    run_words = 1;
                end
            end

            return run_ended;
        endfunction

        function void count_rows(int kind, bit sof_row);
            if (sof_row) begin
                content_row = 1;
                row1_missing = 1'b0;
                content_toh = 1;
                content_payload = 0;
            end else if (kind == KIND_TOH && content_payload >= GROUPS) begin
                if (framed && row1_missing && content_row == 1)
                    transmit_frame = transmit_frame % MULTIFRAME + 1;
                row1_missing = content_row == 9;
                content_row = content_row == 9 ? 1 : content_row + 1;
                content_toh = 1;
                content_payload = 0;
            end else if (kind == KIND_TOH)
                content_toh++;
            else if (kind == KIND_PAYLOAD && content_toh >= GROUPS)
                content_payload++;
        endfunction

        function bit payload_complete();
            return run_kind == KIND_PAYLOAD && run_words % GROUPS == 0
                && run_words >= MIN_PAYLOAD_WORDS;
        endfunction

        function void start_frame();
            int s;

            in_frame = 1'b1;
            framed = 1'b1;
            row = 1;
            run_kind = KIND_TOH;
            run_words = 1;
            skip_compare = skip_pending;
            skip_pending = 1'b0;
            restart_compensation = restart_pending;
            restart_pending = 1'b0;
            transmit_frame = transmit_frame % MULTIFRAME + 1;
            for (s = 0; s < SLOTS; s++)
                slot_ais_active[port][s] = slot_ais_next[port][s];
        endfunction

        function void discard_frame();
            in_frame = 1'b0;
            skip_pending = 1'b1;

            // Nothing of this frame's B3 went out rewritten, so the old
            // compensation no longer matches what was sent.
            if (row < 2 || (row == 2 && run_kind == KIND_TOH))
                restart_pending = 1'b1;

            frame_error = 1'b1;
            malformed_count = saturating_add(malformed_count, 1);
            event_total++;
        endfunction

        function logic [7:0] lane_byte(int s, logic [7:0] received);
            logic [7:0] sent;
            logic ais;

            ais = slot_ais_active[port][s];

            // TOH and payload
            if (run_kind == KIND_TOH)
                return ais && row == 4 ? 8'hFF : received;
            if (run_kind == KIND_PAYLOAD) begin
                slot_partial[port][s] = slot_partial[port][s] ^ received;
                return ais ? 8'hFF : received;
            end

            // POH: page S at J1, partial, queue
            if (row == 1) begin
                slot_saved_partial[port][s] = slot_partial[port][s];
                slot_saved_j1[port][s] = received;
                slot_partial[port][s] = received;
            end else begin
                slot_partial[port][s] = slot_partial[port][s] ^ received;
                slot_queue[port][s] = received;
            end
            // A slot that is no path head carries no B3, so its compensation
            // is cleared at G1 and N1, with AIS active or not.
            if ((row == 4 || row == 9) && !slot_head[port][s])
                slot_compensation[port][s] = 8'd0;
            if (ais)
                return 8'hFF;

            // B3, G1 and N1 rewrites
            sent = received;
            case (row)
                2: begin
                    if (restart_compensation)
                        slot_compensation[port][s] = 8'd0;
                    sent = received ^ slot_compensation[port][s];
                end
                4: if (slot_g1_insert[port][s])
                       sent = {slot_g1_rei[port][s], slot_g1_rdi[port][s], received[2:0]};
                9: if (slot_n1_insert[port][s])
                       sent = slot_n1_value[port][s];
                default: ;
            endcase
            if ((row == 4 || row == 9) && slot_head[port][s])
                slot_compensation[port][s] = slot_compensation[port][s] ^ received ^ sent;
            return sent;
        endfunction

        // Overhead engine walks

        function void run_walk(int walk_row);
            case (walk_row)
                1: walk_row1();
                2: walk_row2();
                3: walk_row3();
                4: walk_row4();
                9: walk_row9();
                default: ;
            endcase
        endfunction

        // Row 1: B3 accumulate, J1 trace, TIM-P
        function void walk_row1();
            int e;
            int s;
            int entry;

            config_written = 1'b0;
            for (e = 0; e < MAX_ENTRIES; e++)
                entry_parity[port][e] = 8'd0;

            for (s = 0; s < SLOTS; s++) begin
                if (slot_type(s) == TYPE_STSNC && !refused(s)) begin
                    entry = entry_of(s);
                    entry_parity[port][entry] = entry_parity[port][entry] ^ slot_saved_partial[port][s];
                end
                if (is_head(s))
                    trace_byte(s, slot_saved_j1[port][s]);
                else begin
                    clear_trace(s);
                    put_status_bit(s, STATUS_TIM_P, 1'b0);
                end
            end
        endfunction

        function void trace_byte(int s, logic [7:0] received);
            logic [3:0] index;
            logic mismatch;
            logic [255:0] line;
            logic [4:0] filter;

            // without TIM_EN no byte is compared and the trace state starts again
            if (!config_bit(s, CFG_TIM_EN)) begin
                clear_trace(s);
                put_status_bit(s, STATUS_TIM_P, 1'b0);
                return;
            end

            index = slot_j1_index[port][s];
            mismatch = slot_j1_mismatch[port][s];
            if (received[7]) begin
                index = 4'd0;
                mismatch = 1'b0;
            end
            line = slot_trace[port][s];
            if (received != line[8*index +: 8])
                mismatch = 1'b1;

            if (index == 4'd15) begin
                filter = persist(slot_tim_count[port][s], status_bit(s, STATUS_TIM_P), mismatch, 3);
                slot_tim_count[port][s] = filter[4:1];
                put_status_bit(s, STATUS_TIM_P, filter[0]);
                mismatch = 1'b0;
            end
            slot_j1_index[port][s] = index + 4'd1;
            slot_j1_mismatch[port][s] = mismatch;
        endfunction

        function void clear_trace(int s);
            slot_j1_index[port][s] = 4'd0;
            slot_j1_mismatch[port][s] = 1'b0;
            slot_tim_count[port][s] = 4'd0;
        endfunction

        // Row 2: B3 check, G1 insertion values, IEC
        function void walk_row2();
            int s;
            logic [7:0] difference;
            logic [7:0] n1;
            logic checked;
            int violations;

            for (s = 0; s < SLOTS; s++) begin
                slot_head[port][s] = is_head(s);
                if (!is_head(s)) begin
                    slot_g1_insert[port][s] = 1'b0;
                    slot_b3_checked[port][s] = 1'b0;
                    slot_b3_violations[port][s] = 4'd0;
                end else begin
                    checked = !skip_compare && !config_written && !refused(s);
                    // Icarus 13 miscounts $countones of an expression.
                    difference = path_parity(s) ^ slot_queue[port][s];
                    violations = checked ? $countones(difference) : 0;
                    if (checked)
                        slot_live_b3[port][s] = saturating_add(slot_live_b3[port][s], violations);
                    slot_b3_checked[port][s] = checked;
                    slot_b3_violations[port][s] = violations[3:0];

                    slot_g1_insert[port][s] = config_bit(s, CFG_G1_INS);
                    slot_g1_rei[port][s] = violations[3:0];
                    slot_g1_rdi[port][s] = status_bit(s, STATUS_VC_AIS) || status_bit(s, STATUS_UNEQ_P)
                                        || status_bit(s, STATUS_TIM_P);

                    if (tc_mode(s) == TC_ORIGINATE) begin
                        n1 = slot_n1_value[port][s];
                        n1[7:4] = iec_code(violations[3:0], checked, status_bit(s, STATUS_VC_AIS));
                        slot_n1_value[port][s] = n1;
                    end
                end
            end
        endfunction

        function logic [7:0] path_parity(int s);
            case (slot_type(s))
                TYPE_STS3C:
                    return slot_saved_partial[port][s] ^ slot_saved_partial[port][s + POSITIONS]
                         ^ slot_saved_partial[port][s + 2 * POSITIONS];
                TYPE_STSNC:
                    return entry_parity[port][entry_of(s)];
                default:
                    return slot_saved_partial[port][s];
            endcase
        endfunction

        // Row 3: C2 acceptance, path label defects, AIS decision
        function void walk_row3();
            int e;
            int s;
            logic decision;

            for (e = 0; e < MAX_ENTRIES; e++)
                entry_ais[port][e] = 1'b0;

            for (s = 0; s < SLOTS; s++) begin
                if (is_head(s)) begin
                    accept_c2(s, slot_queue[port][s]);
                    decision = config_bit(s, CFG_AIS_FORCE)
                            || (config_bit(s, CFG_AIS_AUTO)
                                && (status_bit(s, STATUS_UNEQ_P) || status_bit(s, STATUS_PLM_P)
                                    || status_bit(s, STATUS_TIM_P)));
                    slot_ais_decision[port][s] = decision;
                    if (slot_type(s) == TYPE_STSNC && !refused(s))
                        entry_ais[port][entry_of(s)] = decision;
                end else begin
                    clear_c2(s);
                    put_status_bit(s, STATUS_VC_AIS, 1'b0);
                    put_status_bit(s, STATUS_UNEQ_P, 1'b0);
                    put_status_bit(s, STATUS_PLM_P, 1'b0);
                    put_status_c2(s, 8'd0);
                    slot_ais_decision[port][s] = 1'b0;
                end
            end
        endfunction

        function void accept_c2(int s, logic [7:0] received);
            logic [31:0] status;
            logic [7:0] accepted;
            logic [7:0] expected;
            logic valid;

            if (received == slot_c2_candidate[port][s]) begin
                if (slot_c2_repeats[port][s] != 3'd5)
                    slot_c2_repeats[port][s] = slot_c2_repeats[port][s] + 3'd1;
            end else begin
                slot_c2_candidate[port][s] = received;
                slot_c2_repeats[port][s] = 3'd1;
            end
            if (slot_c2_repeats[port][s] == 3'd5) begin
                put_status_c2(s, slot_c2_candidate[port][s]);
                slot_c2_valid[port][s] = 1'b1;
            end

            status = slot_status[port][s];
            accepted = status[23:16];
            expected = expected_c2(s);
            valid = slot_c2_valid[port][s];
            put_status_bit(s, STATUS_VC_AIS, valid && accepted == 8'hFF);
            put_status_bit(s, STATUS_UNEQ_P, valid && accepted == 8'h00);
            put_status_bit(s, STATUS_PLM_P, valid && accepted != 8'h00 && accepted != 8'h01
                                        && accepted != 8'hFF && accepted != expected
                                        && expected != 8'h01);
        endfunction

        function void clear_c2(int s);
            slot_c2_candidate[port][s] = 8'd0;
            slot_c2_repeats[port][s] = 3'd0;
            slot_c2_valid[port][s] = 1'b0;
        endfunction

        // Row 4: RDI-P, next AIS flags of every slot
        function void walk_row4();
            int s;
            int head;
            logic [7:0] g1;
            logic [4:0] filter;

            for (s = 0; s < SLOTS; s++) begin
                if (is_head(s)) begin
                    g1 = slot_queue[port][s];
                    filter = persist(slot_rdi_count[port][s], status_bit(s, STATUS_RDI_P), g1[3], 5);
                    slot_rdi_count[port][s] = filter[4:1];
                    put_status_bit(s, STATUS_RDI_P, filter[0]);
                end else begin
                    slot_rdi_count[port][s] = 4'd0;
                    put_status_bit(s, STATUS_RDI_P, 1'b0);
                end

                head = s % POSITIONS;
                case (slot_type(s))
                    TYPE_STS1:
                        slot_ais_next[port][s] = slot_ais_decision[port][s];
                    TYPE_STS3C:
                        slot_ais_next[port][s] = slot_type(head) == TYPE_STS3C
                                              && slot_ais_decision[port][head];
                    TYPE_STSNC:
                        if (!refused(s))
                            slot_ais_next[port][s] = entry_ais[port][entry_of(s)];
                        else
                            slot_ais_next[port][s] = is_head(s) && slot_ais_decision[port][s];
                    default:
                        slot_ais_next[port][s] = 1'b0;
                endcase
            end
        endfunction

        // Row 9: TC sink and the next frame's N1
        function void walk_row9();
            int s;
            int mode;
            int next_frame;
            logic [7:0] n1;

            next_frame = transmit_frame % MULTIFRAME + 1;
            row9_gap = (transmit_frame - row9_frame + MULTIFRAME) % MULTIFRAME;
            if (row9_gap == 0)
                row9_gap = MULTIFRAME;
            row9_frame = transmit_frame;
            if (row9_gap > 1)
                walks_since_loss = 1;
            else if (walks_since_loss > 0)
                walks_since_loss++;
            for (s = 0; s < SLOTS; s++) begin
                mode = tc_mode(s);
                if (is_head(s) && (mode == TC_MONITOR || mode == TC_TERMINATE))
                    tc_sink(s, slot_queue[port][s]);
                else
                    clear_tc_sink(s);

                if (!is_head(s) || mode == TC_OFF || mode == TC_MONITOR)
                    slot_n1_insert[port][s] = 1'b0;
                else if (mode == TC_TERMINATE) begin
                    slot_n1_insert[port][s] = 1'b1;
                    slot_n1_value[port][s] = 8'h00;
                end else begin
                    n1 = slot_n1_value[port][s];
                    n1[3:0] = {2'b00, multiframe_bits(s, next_frame)};
                    slot_n1_insert[port][s] = 1'b1;
                    slot_n1_value[port][s] = n1;
                end
            end
        endfunction

        // Bits 7 and 8 of an originated N1 in transmit frame `frame`
        function logic [1:0] multiframe_bits(int s, int frame);
            logic [255:0] line;
            logic [7:0] apid;

            if (frame <= 7)
                return 2'b11;
            if (frame == 8)
                return 2'b10;
            if (frame <= 72) begin
                line = slot_trace[port][s];
                apid = line[8 * (16 + (frame - 9) / 4) +: 8];
                return apid[7 - 2 * ((frame - 9) % 4) -: 2];
            end
            if (frame == 73)
                return {1'b0, config_bit(s, CFG_TC_RDI_TX)};
            if (frame == 74)
                return {config_bit(s, CFG_TC_ODI_TX), 1'b0};
            return 2'b00;
        endfunction

        function void tc_sink(int s, logic [7:0] n1);
            logic [3:0] iec;
            int expected_errors;
            int errors;
            logic [4:0] filter;

            // TC errors
            iec = n1[7:4];
            if (slot_b3_checked[port][s] && iec != 4'b1110) begin
                expected_errors = iec >= 4'd1 && iec <= 4'd8 ? int'(iec) : 0;
                errors = int'(slot_b3_violations[port][s]) - expected_errors;
                if (errors < 0)
                    errors = -errors;
                slot_live_tc[port][s] = saturating_add(slot_live_tc[port][s], errors);
            end

            // INC-AIS, TC-REI, OEI, TC-UNEQ
            put_status_bit(s, STATUS_INC_AIS, iec == 4'b1110);
            put_status_bit(s, STATUS_TC_REI, n1[3]);
            put_status_bit(s, STATUS_OEI, n1[2]);
            filter = persist(slot_tc_uneq_count[port][s], status_bit(s, STATUS_TC_UNEQ), n1 == 8'h00, 5);
            slot_tc_uneq_count[port][s] = filter[4:1];
            put_status_bit(s, STATUS_TC_UNEQ, filter[0]);

            if (slot_tc_aligned[port][s])
                tc_aligned_frame(s, n1[1:0]);
            else
                tc_hunt_frame(s, n1[1:0]);
            put_status_bit(s, STATUS_LTC, !slot_tc_aligned[port][s]);

            if (!config_bit(s, CFG_TC_TIM_EN)) begin
                slot_tc_tim_count[port][s] = 4'd0;
                put_status_bit(s, STATUS_TC_TIM, 1'b0);
            end
        endfunction

        // Out of alignment: seven frames of 11, then 10 marks frame 8
        function void tc_hunt_frame(int s, logic [1:0] bits);
            if (bits == 2'b11) begin
                if (slot_tc_hunt[port][s] != 3'd7)
                    slot_tc_hunt[port][s] = slot_tc_hunt[port][s] + 3'd1;
            end else if (bits == 2'b10 && slot_tc_hunt[port][s] == 3'd7) begin
                slot_tc_aligned[port][s] = 1'b1;
                slot_tc_frame[port][s] = 7'd8;
                slot_tc_error_this[port][s] = 1'b0;
                slot_tc_error_last[port][s] = 1'b0;
                slot_tc_hunt[port][s] = 3'd0;
            end else
                slot_tc_hunt[port][s] = 3'd0;
        endfunction

        // In alignment the frame number moves on by the frames since the last
        // row 9 walk, so the multiframe keeps step over a discarded frame.
        function void tc_aligned_frame(int s, logic [1:0] bits);
            int previous;
            int frame;
            bit wrapped;
            logic [255:0] line;
            logic [7:0] apid;
            logic [4:0] filter;
            int index;

            previous = int'(slot_tc_frame[port][s]);
            frame = (previous - 1 + row9_gap) % MULTIFRAME + 1;
            wrapped = previous + row9_gap > MULTIFRAME;
            slot_tc_frame[port][s] = frame[6:0];
            if (wrapped)
                slot_tc_error_this[port][s] = 1'b0;

            // Alignment signal, frames 1 to 8, judged at frame 8 or the first
            // walked frame after it
            if (frame <= 8 && bits != (frame == 8 ? 2'b10 : 2'b11))
                slot_tc_error_this[port][s] = 1'b1;
            if (frame >= 8 && (previous < 8 || wrapped)) begin
                if (slot_tc_error_this[port][s] && slot_tc_error_last[port][s]) begin
                    slot_tc_aligned[port][s] = 1'b0;
                    slot_tc_hunt[port][s] = 3'd0;
                end
                slot_tc_error_last[port][s] = slot_tc_error_this[port][s];
                slot_tc_error_this[port][s] = 1'b0;
            end
            if (frame <= 8 || !slot_tc_aligned[port][s])
                return;

            // TC-APId, one byte every four frames. A byte that lost one of its
            // frames to a frame with no row 9 walk is not compared.
            if (frame <= 72) begin
                if (previous < 9 || wrapped)
                    slot_apid_mismatch[port][s] = 1'b0;
                apid = slot_apid_byte[port][s];
                apid = {apid[5:0], bits};
                slot_apid_byte[port][s] = apid;
                if ((frame - 9) % 4 == 3 && !(walks_since_loss >= 1 && walks_since_loss <= 3)) begin
                    index = (frame - 9) / 4;
                    line = slot_trace[port][s];
                    if (config_bit(s, CFG_TC_TIM_EN) && apid != line[8 * (16 + index) +: 8])
                        slot_apid_mismatch[port][s] = 1'b1;
                    if (index == 15) begin
                        filter = persist(slot_tc_tim_count[port][s], status_bit(s, STATUS_TC_TIM),
                                         slot_apid_mismatch[port][s], 3);
                        slot_tc_tim_count[port][s] = filter[4:1];
                        put_status_bit(s, STATUS_TC_TIM, filter[0]);
                    end
                end
                return;
            end

            // TC-RDI and ODI
            if (frame == 73)
                put_status_bit(s, STATUS_TC_RDI, bits[0]);
            if (frame == 74)
                put_status_bit(s, STATUS_ODI, bits[1]);
        endfunction

        function void clear_tc_sink(int s);
            logic [31:0] value;

            slot_tc_aligned[port][s] = 1'b0;
            slot_tc_hunt[port][s] = 3'd0;
            slot_tc_frame[port][s] = 7'd0;
            slot_tc_error_this[port][s] = 1'b0;
            slot_tc_error_last[port][s] = 1'b0;
            slot_apid_byte[port][s] = 8'd0;
            slot_apid_mismatch[port][s] = 1'b0;
            slot_tc_tim_count[port][s] = 4'd0;
            slot_tc_uneq_count[port][s] = 4'd0;
            value = slot_status[port][s];
            value[12:5] = 8'd0;
            slot_status[port][s] = value;
        endfunction

        // Registers. Returns {err, read data}.

        function bit [32:0] access(bit write, bit [15:0] addr, bit [31:0] data);
            int block;
            int s;
            logic [31:0] value;

            block = int'(addr[15:12]);
            s = int'(addr[11:0]);

            // Port registers
            if (block == 0) begin
                case (addr)
                    16'h0000: begin
                        if (write)
                            return {1'b1, 32'd0};
                        return {1'b0, 16'h7C30, 8'h00, 8'(bank_entries)};
                    end
                    16'h0001: begin
                        if (write) begin
                            frame_error = frame_error && !data[1];
                            frame_missing = frame_missing && !data[2];
                            acc_refused = acc_refused && !data[3];
                            return {1'b0, 32'd0};
                        end
                        return {1'b0, 28'd0, acc_refused, frame_missing, frame_error, 1'b1};
                    end
                    16'h0002: begin
                        if (write) begin
                            malformed_count = 16'd0;
                            missing_count = 16'd0;
                            return {1'b0, 32'd0};
                        end
                        return {1'b0, missing_count, malformed_count};
                    end
                    default:
                        return {1'b1, 32'd0};
                endcase
            end

            // Per-slot blocks
            if (block > 4 || s >= SLOTS)
                return {1'b1, 32'd0};
            if (block == 1) begin
                if (write) begin
                    value = data;
                    value[CFG_B3_OFF] = data[1:0] == 2'd3 && int'(data[9:3]) >= bank_entries;
                    if (value[CFG_B3_OFF])
                        acc_refused = 1'b1;
                    slot_config[port][s] = value;
                    config_written = 1'b1;
                    return {1'b0, 32'd0};
                end
                return {1'b0, slot_config[port][s]};
            end
            if (write)
                return {1'b1, 32'd0};
            case (block)
                2: return {1'b0, slot_snapshot_tc[port][s], slot_snapshot_b3[port][s]};
                3: return {1'b0, slot_live_tc[port][s], slot_live_b3[port][s]};
                default: return {1'b0, slot_status[port][s]};
            endcase
        endfunction

    endclass

endpackage
