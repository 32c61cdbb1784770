// Frame generator, egress parser and shared definitions of the tcm_top testbench
package tcm_bench_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // frame geometry at the shortest legal row
    localparam int SLOTS = 768;
    localparam int GROUPS = 96;
    localparam int TOH_WORDS = 288;
    localparam int POH_WORDS = 96;
    localparam int PAYLOAD_WORDS = 384;
    localparam int ROWS = 9;
    localparam int ROW_WORDS = TOH_WORDS + POH_WORDS + PAYLOAD_WORDS;
    localparam int FRAME_WORDS = ROWS * ROW_WORDS;

    typedef struct packed {
        bit        valid;
        bit        sof;
        bit        toh;
        bit        poh;
        bit [63:0] data;
    } lane_word_t;

    // configuration word fields
    localparam bit [31:0] CFG_STS1 = 32'd1;
    localparam bit [31:0] CFG_STS3C = 32'd2;
    localparam bit [31:0] CFG_MEMBER = 32'd3;
    localparam bit [31:0] CFG_HEAD = 32'h1 << 2;
    localparam bit [31:0] CFG_B3_OFF = 32'h1 << 10;
    localparam bit [31:0] CFG_TIM_EN = 32'h1 << 21;
    localparam bit [31:0] CFG_TC_TIM_EN = 32'h1 << 22;
    localparam bit [31:0] CFG_AIS_FORCE = 32'h1 << 23;
    localparam bit [31:0] CFG_AIS_AUTO = 32'h1 << 24;
    localparam bit [31:0] CFG_G1_INS = 32'h1 << 25;
    localparam bit [31:0] CFG_TC_RDI_TX = 32'h1 << 26;
    localparam bit [31:0] CFG_TC_ODI_TX = 32'h1 << 27;

    localparam int TC_OFF = 0;
    localparam int TC_MONITOR = 1;
    localparam int TC_TERMINATE = 2;
    localparam int TC_ORIGINATE = 3;

    function automatic bit [31:0] cfg_acc(int acc);
        return 32'(acc & 8'h7F) << 3;
    endfunction

    function automatic bit [31:0] cfg_c2(bit [7:0] c2);
        return 32'(c2) << 11;
    endfunction

    function automatic bit [31:0] cfg_tc(int mode);
        return 32'(mode & 3) << 19;
    endfunction

    // SLOT_STATUS bits
    localparam int ST_VC_AIS = 0;
    localparam int ST_UNEQ_P = 1;
    localparam int ST_PLM_P = 2;
    localparam int ST_TIM_P = 3;
    localparam int ST_RDI_P = 4;
    localparam int ST_LTC = 5;
    localparam int ST_TC_TIM = 6;
    localparam int ST_TC_UNEQ = 7;
    localparam int ST_TC_RDI = 8;
    localparam int ST_ODI = 9;
    localparam int ST_INC_AIS = 10;
    localparam int ST_TC_REI = 11;
    localparam int ST_OEI = 12;

    // partition registers
    localparam bit [15:0] REG_ID = 16'h0000;
    localparam bit [15:0] REG_STATUS = 16'h0001;
    localparam bit [15:0] REG_FRAME_EVENTS = 16'h0002;
    localparam bit [15:0] REG_CONFIG = 16'h1000;
    localparam bit [15:0] REG_SNAPSHOT = 16'h2000;
    localparam bit [15:0] REG_LIVE = 16'h3000;
    localparam bit [15:0] REG_SLOT_STATUS = 16'h4000;

    // top registers
    localparam bit [15:0] TOP_ID = 16'h0000;
    localparam bit [15:0] TOP_STATUS = 16'h0001;
    localparam bit [15:0] TOP_FRAME_STICKY = 16'h0002;
    localparam bit [15:0] TOP_DEFECT_STICKY = 16'h0003;
    localparam bit [15:0] TOP_DEFECT_COUNT = 16'h0100;

    localparam bit [31:0] TOP_ID_VALUE = 32'h7C31_0004;

    function automatic bit [19:0] top_address(bit [15:0] register);
        return {4'b0000, register};
    endfunction

    function automatic bit [19:0] port_address(int port, bit [15:0] register);
        return {2'b01, 2'(port), register};
    endfunction

    function automatic bit [19:0] trace_address(int port, int slot, int word);
        return {2'b10, 2'(port), 2'(slot / 256), 8'(slot % 256), 3'(word), 3'b000};
    endfunction

    function automatic int popcount8(bit [7:0] value);
        int count = 0;
        for (int i = 0; i < 8; i++) begin
            count += int'(value[i]);
        end
        return count;
    endfunction

    // IEC code for a number of B3 violations, where -1 stands for incoming AIS
    function automatic bit [3:0] iec_code(int violations);
        if (violations < 0) begin
            return 4'b1110;
        end
        if (violations == 0) begin
            return 4'b1001;
        end
        return 4'(violations);
    endfunction

    // Trace in the G.707 16-byte form. Byte 0 carries the marker bit and the
    // CRC-7 over the whole message with the CRC field at zero.
    typedef bit [7:0] trace_t [16];

    function automatic trace_t make_trace(string text);
        trace_t trace;
        bit [6:0] crc = '0;
        trace[0] = 8'h80;
        for (int i = 1; i < 16; i++) begin
            trace[i] = (i - 1 < text.len()) ? (text[i - 1] & 8'h7F) : 8'h20;
        end
        for (int i = 0; i < 16; i++) begin
            for (int b = 7; b >= 0; b--) begin
                bit feedback = crc[6] ^ trace[i][b];
                crc = {crc[5:0], 1'b0};
                if (feedback) begin
                    crc ^= 7'h09;
                end
            end
        end
        trace[0] = {1'b1, crc};
        return trace;
    endfunction

    // trace memory line with the path trace in bytes 0 to 15 and the TC trace in 16 to 31
    function automatic bit [255:0] trace_line(trace_t path_trace, trace_t tc_trace);
        bit [255:0] line = '0;
        for (int i = 0; i < 16; i++) begin
            line[8 * i +: 8] = path_trace[i];
            line[8 * (16 + i) +: 8] = tc_trace[i];
        end
        return line;
    endfunction

    // Failures from every part of the bench end up here.
    class Reporter;
        static int errors = 0;
        static int shown = 0;

        static function void error(string message);
            errors++;
            if (shown < 40) begin
                shown++;
                $display("[%0t] ERROR %s", $realtime, message);
            end
            if (shown == 40) begin
                shown++;
                $display("[%0t] further errors not shown", $realtime);
            end
        endfunction
    endclass

    // Paths of one port as configured, with the head that each slot belongs to.
    // A plan is never changed once built, so frames can keep a handle to it.
    class PortPlan;
        bit [31:0] config_word [SLOTS];
        int head_of [SLOTS];
        int heads [$];

        function new();
            foreach (config_word[s]) begin
                config_word[s] = '0;
                head_of[s] = -1;
            end
        endfunction

        function PortPlan copy();
            PortPlan other = new();
            other.config_word = config_word;
            other.derive();
            return other;
        endfunction

        function void derive();
            int acc_head [128];
            foreach (acc_head[i]) begin
                acc_head[i] = -1;
            end
            for (int s = 0; s < SLOTS; s++) begin
                if (config_word[s][1:0] == 2'd3 && config_word[s][2]) begin
                    acc_head[config_word[s][9:3]] = s;
                end
            end
            heads.delete();
            for (int s = 0; s < SLOTS; s++) begin
                case (config_word[s][1:0])
                    2'd1: head_of[s] = s;
                    2'd2: head_of[s] = s % 256;
                    2'd3: head_of[s] = acc_head[config_word[s][9:3]];
                    default: head_of[s] = -1;
                endcase
                if (head_of[s] == s) begin
                    heads.push_back(s);
                end
            end
        endfunction

        function bit is_head(int slot);
            return head_of[slot] == slot;
        endfunction
    endclass

    // What was sent in one frame, kept until its egress frame has been parsed
    class FrameInfo;
        int number;
        bit mutated;
        bit marker_only;
        PortPlan plan;
        bit [7:0] poh [1:9][SLOTS];
        bit [7:0] b3_error [SLOTS];
        bit ais [SLOTS];

        function new();
            number = 0;
            mutated = 0;
            marker_only = 0;
            plan = null;
            foreach (b3_error[s]) begin
                b3_error[s] = '0;
                ais[s] = 0;
            end
        endfunction
    endclass

    // frame shape faults
    typedef enum int {
        SHAPE_CLEAN,
        SHAPE_POH_SHORT,
        SHAPE_POH_LONG,
        SHAPE_PAYLOAD_SHORT,
        SHAPE_PAYLOAD_PARTIAL,
        SHAPE_EARLY_SOF,
        SHAPE_NO_SOF,
        SHAPE_SOF_INSIDE_TOH,
        SHAPE_TOH_AND_POH,
        SHAPE_TOH_SHORT,
        SHAPE_POH_IN_PAYLOAD,
        SHAPE_TOH_IN_POH,
        SHAPE_TOH_IN_PAYLOAD,
        SHAPE_TWO_TOH_IN_PAYLOAD,
        SHAPE_POH_SHORT_EVERY_ROW
    } shape_t;

    typedef enum int {
        N1_FIXED,
        N1_TC_SOURCE
    } n1_source_t;

    // Builds the frames of one port. Every SPE byte sent is folded into a
    // per-slot BIP-8, so the B3 of each path head covers exactly what was sent.
    class FrameSource;
        PortPlan plan;
        int frames_built;
        bit have_previous_spe;

        bit [7:0] partial [SLOTS];
        bit [7:0] previous_bip [SLOTS];

        // overhead knobs, per slot
        trace_t path_trace [SLOTS];
        int trace_index [SLOTS];
        bit [7:0] c2 [SLOTS];
        bit [7:0] g1 [SLOTS];
        bit [7:0] b3_error [SLOTS];
        n1_source_t n1_source [SLOTS];
        bit [7:0] n1_fixed [SLOTS];

        // Upstream path AIS sends every SPE byte and H1 to H3 as all ones. The
        // B3 byte then counts as an upstream error against the true BIP-8.
        bit path_ais [SLOTS];

        // upstream TC source, per slot
        int tc_frame [SLOTS];
        trace_t tc_apid [SLOTS];
        int tc_iec_count [SLOTS];
        bit [3:0] tc_iec_zero_code [SLOTS];
        bit tc_rei [SLOTS];
        bit tc_oei [SLOTS];
        bit tc_rdi [SLOTS];
        bit tc_odi [SLOTS];
        bit tc_fas_error [SLOTS];

        // shape of the next frame, and a second stray marker in it (one of
        // the SHAPE_TOH_* kinds, or SHAPE_CLEAN for none)
        shape_t shape;
        int shape_row;
        shape_t shape2;
        int shape2_row;

        // An early ing_sof may follow a last row cut short, with idle
        // cycles in between, so that it lands a set time after a walk starts.
        int last_row_payload;
        int last_row_gap;

        // invalid words inside a frame, per thousand valid words
        int gap_rate;

        function new();
            plan = new();
            plan.derive();
            frames_built = 0;
            have_previous_spe = 0;
            shape = SHAPE_CLEAN;
            shape_row = 1;
            shape2 = SHAPE_CLEAN;
            shape2_row = 1;
            last_row_payload = PAYLOAD_WORDS;
            last_row_gap = 0;
            gap_rate = 0;
            for (int s = 0; s < SLOTS; s++) begin
                partial[s] = '0;
                previous_bip[s] = '0;
                path_trace[s] = make_trace($sformatf("SLOT %0d", s));
                trace_index[s] = 0;
                c2[s] = 8'h02;
                g1[s] = 8'h00;
                b3_error[s] = '0;
                n1_source[s] = N1_FIXED;
                n1_fixed[s] = 8'h00;
                path_ais[s] = 0;
                tc_frame[s] = 1;
                tc_apid[s] = make_trace($sformatf("TC %0d", s));
                tc_iec_count[s] = 0;
                tc_iec_zero_code[s] = 4'b1001;
                tc_rei[s] = 0;
                tc_oei[s] = 0;
                tc_rdi[s] = 0;
                tc_odi[s] = 0;
                tc_fas_error[s] = 0;
            end
        endfunction

        // Bits 7 and 8 of N1 for frame f of the multiframe, here bits 1 and 0.
        function bit [1:0] multiframe_bits(int slot, int frame);
            if (frame <= 7) begin
                return 2'b11;
            end
            if (frame == 8) begin
                return 2'b10;
            end
            if (frame <= 72) begin
                int index = (frame - 9) / 4;
                int pair = (frame - 9) % 4;
                bit [7:0] value = tc_apid[slot][index];
                return {value[7 - 2 * pair], value[6 - 2 * pair]};
            end
            if (frame == 73) begin
                return {1'b0, tc_rdi[slot]};
            end
            if (frame == 74) begin
                return {tc_odi[slot], 1'b0};
            end
            return 2'b00;
        endfunction

        function bit [7:0] tc_source_n1(int slot);
            bit [3:0] iec;
            bit [1:0] bits;
            if (tc_iec_count[slot] == 0) begin
                iec = tc_iec_zero_code[slot];
            end else begin
                iec = iec_code(tc_iec_count[slot]);
            end
            bits = multiframe_bits(slot, tc_frame[slot]);
            if (tc_fas_error[slot] && tc_frame[slot] <= 8) begin
                bits = ~bits;
            end
            return {iec, tc_rei[slot], tc_oei[slot], bits};
        endfunction

        function bit [7:0] poh_byte(int row, int slot);
            case (row)
                1: return path_trace[slot][trace_index[slot]];
                2: return previous_bip[slot];
                3: return c2[slot];
                4: return g1[slot];
                9: begin
                    if (n1_source[slot] == N1_TC_SOURCE) begin
                        return tc_source_n1(slot);
                    end
                    return n1_fixed[slot];
                end
                default: return 8'($urandom);
            endcase
        endfunction

        local function void push(ref lane_word_t words[$], input bit sof, input bit toh, input bit poh,
                                 input bit [63:0] data);
            lane_word_t word;
            word.valid = 1'b1;
            word.sof = sof;
            word.toh = toh;
            word.poh = poh;
            word.data = data;
            words.push_back(word);
        endfunction

        local function void push_idle(ref lane_word_t words[$], input int count);
            lane_word_t word;
            word = '0;
            repeat (count) begin
                words.push_back(word);
            end
        endfunction

        local function bit [63:0] random_word();
            return {$urandom, $urandom};
        endfunction

        local function bit [63:0] with_path_ais(int group, bit [63:0] data);
            for (int lane = 0; lane < 8; lane++) begin
                if (path_ais[8 * group + lane]) begin
                    data[8 * lane +: 8] = 8'hFF;
                end
            end
            return data;
        endfunction

        // fold one SPE word into the partials of its group
        local function void fold(int group, bit [63:0] data);
            for (int lane = 0; lane < 8; lane++) begin
                partial[8 * group + lane] ^= data[8 * lane +: 8];
            end
        endfunction

        // path BIP-8 over the last SPE, for every head, in one pass
        local function void path_bips(output bit [7:0] bip [SLOTS]);
            foreach (bip[s]) begin
                bip[s] = '0;
            end
            for (int s = 0; s < SLOTS; s++) begin
                if (plan.head_of[s] >= 0) begin
                    bip[plan.head_of[s]] ^= previous_bip[s];
                end
            end
        endfunction

        // Whether a stray marker of this kind lies in this row
        function bit stray(int row, shape_t kind);
            return (row == shape_row && shape == kind) || (row == shape2_row && shape2 == kind);
        endfunction

        // Builds the next frame into words and describes it in info.
        function void build_frame(ref lane_word_t words[$], output FrameInfo info);
            bit [7:0] head_bip [SLOTS];
            int rows = ROWS;

            info = new();
            info.number = frames_built;
            info.mutated = (shape != SHAPE_CLEAN) || (shape2 != SHAPE_CLEAN);
            info.plan = plan;
            if (shape == SHAPE_EARLY_SOF) begin
                rows = shape_row;
            end

            for (int row = 1; row <= rows; row++) begin
                int toh_words = TOH_WORDS;
                int poh_words = POH_WORDS;
                int payload_words = PAYLOAD_WORDS;
                bit [7:0] row_bytes [SLOTS];

                if (shape == SHAPE_POH_SHORT_EVERY_ROW) begin
                    poh_words = POH_WORDS - 1;
                end
                if (row == shape_row) begin
                    case (shape)
                        SHAPE_POH_SHORT: poh_words = POH_WORDS - 1;
                        SHAPE_POH_LONG: poh_words = POH_WORDS + 1;
                        SHAPE_PAYLOAD_SHORT: payload_words = PAYLOAD_WORDS - GROUPS;
                        SHAPE_PAYLOAD_PARTIAL: payload_words = PAYLOAD_WORDS - 1;
                        SHAPE_TOH_SHORT: toh_words = TOH_WORDS - 1;
                        SHAPE_EARLY_SOF: payload_words = last_row_payload;
                        default: ;
                    endcase
                end

                // transport overhead
                for (int i = 0; i < toh_words; i++) begin
                    bit sof = (row == 1 && i == 0 && shape != SHAPE_NO_SOF);
                    bit poh = 1'b0;
                    bit [63:0] data = random_word();
                    if (row == shape_row && shape == SHAPE_SOF_INSIDE_TOH && i == 5) begin
                        sof = 1'b1;
                    end
                    if (stray(row, SHAPE_TOH_AND_POH) && i == 100) begin
                        poh = 1'b1;
                    end
                    if (row == 4) begin
                        data = with_path_ais(i % GROUPS, data);
                    end
                    push(words, sof, 1'b1, poh, data);
                end

                // path overhead, one byte per slot
                for (int s = 0; s < SLOTS; s++) begin
                    row_bytes[s] = poh_byte(row, s);
                    info.poh[row][s] = row_bytes[s];
                end
                if (row == 2) begin
                    path_bips(head_bip);
                    for (int s = 0; s < SLOTS; s++) begin
                        if (plan.is_head(s)) begin
                            row_bytes[s] = head_bip[s] ^ b3_error[s];
                            info.poh[2][s] = row_bytes[s];
                            info.b3_error[s] = b3_error[s];
                        end
                    end
                end
                for (int s = 0; s < SLOTS; s++) begin
                    if (path_ais[s]) begin
                        row_bytes[s] = 8'hFF;
                        info.poh[row][s] = 8'hFF;
                        if (row == 2 && plan.is_head(s)) begin
                            info.b3_error[s] = 8'hFF ^ head_bip[s];
                        end
                    end
                end
                for (int i = 0; i < poh_words; i++) begin
                    int group = i % GROUPS;
                    bit [63:0] data;
                    for (int lane = 0; lane < 8; lane++) begin
                        data[8 * lane +: 8] = row_bytes[8 * group + lane];
                    end
                    if (i >= POH_WORDS) begin
                        data = random_word();
                    end
                    if (row == 1 && i < POH_WORDS) begin
                        for (int lane = 0; lane < 8; lane++) begin
                            previous_bip[8 * group + lane] = partial[8 * group + lane];
                            partial[8 * group + lane] = '0;
                        end
                    end
                    fold(group, data);
                    if (stray(row, SHAPE_TOH_IN_POH) && i == 40) begin
                        push(words, 1'b0, 1'b1, 1'b0, data);
                    end else begin
                        push(words, 1'b0, 1'b0, 1'b1, data);
                    end
                end

                // payload columns
                for (int i = 0; i < payload_words; i++) begin
                    bit [63:0] data = with_path_ais(i % GROUPS, random_word());
                    bit poh = row == shape_row && shape == SHAPE_POH_IN_PAYLOAD && i == 200;
                    bit toh = (stray(row, SHAPE_TOH_IN_PAYLOAD) && i == 335)
                           || (stray(row, SHAPE_TWO_TOH_IN_PAYLOAD) && (i == 150 || i == 300));
                    fold(i % GROUPS, data);
                    push(words, 1'b0, toh, poh, data);
                end
                if (shape == SHAPE_EARLY_SOF && row == rows) begin
                    push_idle(words, last_row_gap);
                end
            end

            // per-frame state moves on
            for (int s = 0; s < SLOTS; s++) begin
                trace_index[s] = (trace_index[s] + 1) % 16;
                tc_frame[s] = tc_frame[s] % 76 + 1;
                b3_error[s] = '0;
            end
            have_previous_spe = 1;
            frames_built++;
            shape = SHAPE_CLEAN;
            shape2 = SHAPE_CLEAN;
            last_row_payload = PAYLOAD_WORDS;
            last_row_gap = 0;
        endfunction
    endclass

    // One frame as it left the port
    class EgressFrame;
        int number;
        bit well_formed;
        bit has_previous;
        FrameInfo info;
        bit [7:0] poh [1:9][SLOTS];
        bit [7:0] previous_bip [SLOTS];
        bit spe_all_ones [SLOTS];
        bit pointer_all_ones [SLOTS];

        function new();
            number = 0;
            well_formed = 0;
            has_previous = 0;
            info = null;
        endfunction
    endclass

    // Follows the egress markers of one port and keeps, per frame, the
    // overhead bytes and the BIP-8 of the SPE that left before it.
    class EgressParser;
        int port;
        bit in_frame;
        int row;
        int part;
        int index;
        int frames_seen;
        int toh_count [1:10];
        int poh_count [1:10];
        int payload_count [1:10];
        bit shape_error;
        bit [7:0] partial [SLOTS];
        bit previous_valid;
        EgressFrame current;
        EgressFrame previous;
        PortPlan earlier_plan;
        EgressFrame finished [$];
        FrameInfo pending_info [$];
        int b3_paths_checked;
        int b3_errors_seen;
        int ais_slots_checked;

        function new(int port_number);
            port = port_number;
            b3_paths_checked = 0;
            b3_errors_seen = 0;
            ais_slots_checked = 0;
            restart();
        endfunction

        // after a reset of the design nothing before it counts
        function void restart();
            in_frame = 0;
            row = 0;
            part = 0;
            index = 0;
            frames_seen = 0;
            shape_error = 0;
            previous_valid = 0;
            current = null;
            previous = null;
            earlier_plan = null;
            pending_info.delete();
            foreach (partial[s]) begin
                partial[s] = '0;
            end
        endfunction

        local function void start_frame();
            current = new();
            current.number = frames_seen;
            current.info = (pending_info.size() > 0) ? pending_info.pop_front() : null;
            current.has_previous = previous_valid;
            for (int s = 0; s < SLOTS; s++) begin
                current.spe_all_ones[s] = 1'b1;
                current.pointer_all_ones[s] = 1'b1;
                current.previous_bip[s] = '0;
            end
            for (int r = 1; r <= 10; r++) begin
                toh_count[r] = 0;
                poh_count[r] = 0;
                payload_count[r] = 0;
            end
            shape_error = 0;
            in_frame = 1;
            row = 1;
            part = 0;
            index = 0;
        endfunction

        local function void finish_frame();
            bit good = !shape_error && row == ROWS;
            for (int r = 1; r <= ROWS && good; r++) begin
                if (toh_count[r] != TOH_WORDS || poh_count[r] != POH_WORDS
                        || payload_count[r] % GROUPS != 0 || payload_count[r] < PAYLOAD_WORDS) begin
                    good = 0;
                end
            end
            current.well_formed = good && current.info != null && !current.info.mutated;
            check_frame(current);
            finished.push_back(current);
            if (finished.size() > 400) begin
                void'(finished.pop_front());
            end
            previous_valid = current.well_formed;
            earlier_plan = (previous != null && previous.info != null) ? previous.info.plan : null;
            previous = current;
            frames_seen++;
            in_frame = 0;
        endfunction

        // Egress checks that need no reference model. Every upstream B3 error
        // must still be visible downstream, and AIS slots must carry all ones.
        local function void check_frame(EgressFrame frame);
            FrameInfo info = frame.info;
            if (!frame.well_formed) begin
                return;
            end
            for (int s = 0; s < SLOTS; s++) begin
                if (info.ais[s]) begin
                    ais_slots_checked++;
                    if (!frame.spe_all_ones[s] || !frame.pointer_all_ones[s]) begin
                        Reporter::error($sformatf("port %0d frame %0d slot %0d: path AIS active but SPE or H1-H3 not all ones",
                                                  port, info.number, s));
                    end
                end
            end
            if (!frame.has_previous || previous == null || previous.info == null) begin
                return;
            end
            if (previous.info.plan != info.plan) begin
                return;
            end
            begin
                bit [7:0] bip [SLOTS];
                bit skip [SLOTS];
                foreach (bip[s]) begin
                    bip[s] = '0;
                    skip[s] = 0;
                end
                for (int m = 0; m < SLOTS; m++) begin
                    int head = info.plan.head_of[m];
                    if (head >= 0) begin
                        bip[head] ^= frame.previous_bip[m];
                        skip[head] |= info.ais[m] | previous.info.ais[m];
                        // The lane rewrote the previous SPE from page I of the
                        // frame before it, so a slot that belonged to another
                        // path then may still carry that path's rewrites.
                        if (earlier_plan != null && earlier_plan.head_of[m] != head) begin
                            skip[head] = 1;
                        end
                    end
                end
                foreach (info.plan.heads[i]) begin
                    int head = info.plan.heads[i];
                    if (skip[head]) begin
                        continue;
                    end
                    b3_paths_checked++;
                    if ((frame.poh[2][head] ^ bip[head]) != info.b3_error[head]) begin
                        Reporter::error($sformatf("port %0d frame %0d slot %0d: downstream B3 differs by %02h, upstream error was %02h",
                                                  port, info.number, head, frame.poh[2][head] ^ bip[head],
                                                  info.b3_error[head]));
                    end else if (info.b3_error[head] != 0) begin
                        b3_errors_seen++;
                    end
                end
            end
        endfunction

        function void word(lane_word_t w);
            if (!w.valid) begin
                return;
            end
            if (w.sof) begin
                if (in_frame) begin
                    finish_frame();
                end
                start_frame();
            end else if (!in_frame) begin
                previous_valid = 0;
                return;
            end else if (w.toh && w.poh) begin
                shape_error = 1;
            end else if (w.toh) begin
                if (part != 0) begin
                    row++;
                    part = 0;
                    index = 0;
                    if (row > ROWS) begin
                        shape_error = 1;
                        row = 10;
                    end
                end
            end else if (w.poh) begin
                if (part != 1) begin
                    if (part != 0) begin
                        shape_error = 1;
                    end
                    part = 1;
                    index = 0;
                end
            end else if (part != 2) begin
                if (part != 1) begin
                    shape_error = 1;
                end
                part = 2;
                index = 0;
            end

            case (part)
                0: begin
                    toh_count[row]++;
                    if (row == 4) begin
                        int group = index % GROUPS;
                        for (int lane = 0; lane < 8; lane++) begin
                            if (w.data[8 * lane +: 8] != 8'hFF) begin
                                current.pointer_all_ones[8 * group + lane] = 1'b0;
                            end
                        end
                    end
                end
                1: begin
                    int group = index % GROUPS;
                    poh_count[row]++;
                    for (int lane = 0; lane < 8; lane++) begin
                        int s = 8 * group + lane;
                        bit [7:0] value = w.data[8 * lane +: 8];
                        if (index < POH_WORDS) begin
                            current.poh[row][s] = value;
                        end
                        if (row == 1 && index < POH_WORDS) begin
                            current.previous_bip[s] = partial[s];
                            partial[s] = value;
                        end else begin
                            partial[s] ^= value;
                        end
                        if (value != 8'hFF) begin
                            current.spe_all_ones[s] = 1'b0;
                        end
                    end
                end
                default: begin
                    int group = index % GROUPS;
                    payload_count[row]++;
                    for (int lane = 0; lane < 8; lane++) begin
                        bit [7:0] value = w.data[8 * lane +: 8];
                        partial[8 * group + lane] ^= value;
                        if (value != 8'hFF) begin
                            current.spe_all_ones[8 * group + lane] = 1'b0;
                        end
                    end
                end
            endcase
            index++;

            // a frame ends with the last payload word of row 9
            if (row == ROWS && part == 2 && index == PAYLOAD_WORDS && !shape_error) begin
                finish_frame();
            end
        endfunction
    endclass

endpackage
