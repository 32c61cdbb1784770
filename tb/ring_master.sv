// Register ring master of the testbench, with retry and response matching
module ring_master
    import tcm_bench_pkg::*;
(
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    output logic        in_valid,
    output logic        in_resp,
    output logic        in_write,
    output logic        in_err,
    output logic [19:0] in_addr,
    output logic [31:0] in_data,

    input  logic        out_valid,
    input  logic        out_resp,
    input  logic        out_write,
    input  logic        out_err,
    input  logic [19:0] out_addr,
    input  logic [31:0] out_data
);

    timeunit 1ns;
    timeprecision 1ps;

    typedef struct packed {
        bit        valid;
        bit        resp;
        bit        write;
        bit        err;
        bit [19:0] addr;
        bit [31:0] data;
    } ring_frame_t;

    localparam int RESULT_OK = 0;
    localparam int RESULT_ERR = 1;
    localparam int RESULT_LOST = 2;

    localparam int STATE_QUEUED = 0;
    localparam int STATE_SENT = 1;
    localparam int STATE_TAKEN = 2;
    localparam int STATE_DONE = 3;

    class RingRequest;
        bit write;
        bit [19:0] addr;
        bit [31:0] data;
        int state;
        int result;
        bit [31:0] rdata;
        int send_at;
        int taken_at;
        int first_sent;
        int answered_at;
        int retries;
        bit immediate;

        function new(bit write_request, bit [19:0] address, bit [31:0] write_data);
            write = write_request;
            addr = address;
            data = write_data;
            state = STATE_QUEUED;
            result = RESULT_LOST;
            rdata = '0;
            send_at = 0;
            taken_at = 0;
            first_sent = -1;
            answered_at = -1;
            retries = 0;
            immediate = 0;
        endfunction

        function ring_frame_t frame();
            return '{valid: 1'b1, resp: 1'b0, write: write, err: 1'b0, addr: addr, data: write ? data : 32'h0};
        endfunction
    endclass

    // A taken request must be answered within this many ring cycles. The
    // core needs at most 1,200 core cycles (226 ring cycles) per access.
    int timeout_cycles = 300;

    // Frames from a made-up node, which must come back unchanged
    ring_frame_t foreign_queue [$];

    RingRequest requests [$];

    // Nothing on ring_out is judged before the first reset has acted.
    bit armed = 0;
    int cycle = 0;
    int retries_total = 0;
    int foreign_returned = 0;
    int reset_seen_at = -100;
    int reset_fell_at = -100;
    ring_frame_t sent_last = '0;
    RingRequest sent_request = null;
    bit sent_foreign = 0;

    initial begin
        in_valid = 1'b0;
        in_resp = 1'b0;
        in_write = 1'b0;
        in_err = 1'b0;
        in_addr = '0;
        in_data = '0;
    end

    function automatic string describe(ring_frame_t f);
        string kind;
        string access;
        kind = "request";
        access = "read";
        if (f.resp) begin
            kind = "response";
        end
        if (f.write) begin
            access = "write";
        end
        return $sformatf("%s %s addr %05h data %08h err %0d", kind, access, f.addr, f.data, f.err);
    endfunction

    function automatic bit answers(RingRequest r, ring_frame_t f);
        return f.resp && f.write == r.write && f.addr == r.addr;
    endfunction

    function automatic void complete(RingRequest r, ring_frame_t f);
        r.state = STATE_DONE;
        r.result = f.err ? RESULT_ERR : RESULT_OK;
        r.rdata = f.data;
        r.answered_at = cycle;
        if (r.write && f.data != r.data) begin
            Reporter::error($sformatf("ring: write response for %05h carries data %08h, not %08h",
                                      r.addr, f.data, r.data));
        end
        if (!r.write && f.err && f.data != 0) begin
            Reporter::error($sformatf("ring: error response for a read of %05h carries data %08h",
                                      r.addr, f.data));
        end
    endfunction

    function automatic void drop_request(RingRequest r);
        foreach (requests[i]) begin
            if (requests[i] == r) begin
                requests.delete(i);
                return;
            end
        end
    endfunction

    // The slave may drop frames while its reset or its synchronized copy is
    // active, which lasts a few cycles beyond the pin.
    function automatic bit in_reset_window();
        return !ring_rst_n || cycle - reset_seen_at <= 4;
    endfunction

    always @(negedge ring_clk) begin
        ring_frame_t seen;
        ring_frame_t next;
        bit matched;

        cycle++;
        seen = '{valid: out_valid, resp: out_resp, write: out_write, err: out_err, addr: out_addr, data: out_data};
        if (!ring_rst_n) begin
            if (reset_seen_at != cycle - 1) begin
                reset_fell_at = cycle;
            end
            reset_seen_at = cycle;
        end

        // a ring reset loses everything that the slave had taken
        if (!armed) begin
            sent_request = null;
            sent_foreign = 0;
        end else if (!ring_rst_n) begin
            foreach (requests[i]) begin
                if (requests[i].state == STATE_SENT || requests[i].state == STATE_TAKEN) begin
                    requests[i].state = STATE_DONE;
                    requests[i].result = RESULT_LOST;
                end
            end
            // a frame already in the output register may leave in the first two cycles
            if (seen.valid === 1'b1 && cycle - reset_fell_at + 1 > 2) begin
                Reporter::error($sformatf("ring: %s sent in ring cycle %0d of ring_rst_n low", describe(seen),
                                          cycle - reset_fell_at + 1));
            end
            sent_request = null;
            sent_foreign = 0;
        end else if (seen.valid !== 1'b0 && seen.valid !== 1'b1) begin
            Reporter::error("ring: ring_out_valid is unknown");
        end else begin
            matched = 0;

            // what happened to the frame sent one cycle ago
            if (sent_foreign) begin
                if (seen.valid && seen == sent_last) begin
                    foreign_returned++;
                    matched = 1;
                end else if (!(in_reset_window() && !seen.valid)) begin
                    Reporter::error($sformatf("ring: forwarded %s came back as %s", describe(sent_last),
                                              seen.valid ? describe(seen) : "nothing"));
                    matched = seen.valid;
                end
            end else if (sent_request != null) begin
                RingRequest r;
                r = sent_request;
                if (!seen.valid) begin
                    r.state = STATE_TAKEN;
                    r.taken_at = cycle;
                end else if (seen == sent_last) begin
                    r.state = STATE_QUEUED;
                    r.retries++;
                    retries_total++;
                    r.send_at = cycle + 1 + int'($urandom_range(3));
                    matched = 1;
                    if (r.retries == 1000) begin
                        Reporter::error($sformatf("ring: request %s retried 1000 times", describe(sent_last)));
                    end
                end else if (answers(r, seen) && seen.err) begin
                    r.immediate = 1;
                    complete(r, seen);
                    matched = 1;
                end else begin
                    Reporter::error($sformatf("ring: request %s was answered by %s", describe(sent_last),
                                              describe(seen)));
                    r.state = STATE_TAKEN;
                    r.taken_at = cycle;
                    matched = 1;
                end
            end

            // a response in a free slot belongs to a taken request
            if (seen.valid && !matched) begin
                RingRequest owner;
                owner = null;
                foreach (requests[i]) begin
                    if (requests[i].state == STATE_TAKEN && answers(requests[i], seen)) begin
                        if (!requests[i].write || requests[i].data == seen.data) begin
                            owner = requests[i];
                            break;
                        end
                    end
                end
                if (owner != null) begin
                    complete(owner, seen);
                end else begin
                    Reporter::error($sformatf("ring: %s answers no outstanding request", describe(seen)));
                end
            end
            sent_request = null;
            sent_foreign = 0;
        end

        // taken requests that never got an answer
        foreach (requests[i]) begin
            if (requests[i].state == STATE_TAKEN && cycle - requests[i].taken_at > timeout_cycles) begin
                requests[i].state = STATE_DONE;
                requests[i].result = RESULT_LOST;
            end
        end

        // next frame, foreign frames first, then requests due
        next = '0;
        if (foreign_queue.size() > 0) begin
            next = foreign_queue.pop_front();
            sent_foreign = 1;
        end else begin
            foreach (requests[i]) begin
                if (requests[i].state == STATE_QUEUED && requests[i].send_at <= cycle) begin
                    sent_request = requests[i];
                    break;
                end
            end
            if (sent_request != null) begin
                next = sent_request.frame();
                sent_request.state = STATE_SENT;
                if (sent_request.first_sent < 0) begin
                    sent_request.first_sent = cycle;
                end
            end
        end
        sent_last = next;
        in_valid = next.valid;
        in_resp = next.resp;
        in_write = next.write;
        in_err = next.err;
        in_addr = next.addr;
        in_data = next.data;
    end

    // One access, blocking until answered or lost. The request is first
    // driven in the next ring cycle.
    task automatic transfer(input bit write, input bit [19:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, output int result);
        RingRequest r = new(write, addr, data);
        r.send_at = cycle + 1;
        requests.push_back(r);
        while (r.state != STATE_DONE) begin
            @(negedge ring_clk);
        end
        drop_request(r);
        rdata = r.rdata;
        result = r.result;
    endtask

    // As transfer, and also gives the cycles from the first send to the answer.
    task automatic timed_transfer(input bit write, input bit [19:0] addr, input bit [31:0] data,
                                  output bit [31:0] rdata, output int result, output int cycles,
                                  output bit immediate);
        RingRequest r = new(write, addr, data);
        r.send_at = cycle + 1;
        requests.push_back(r);
        while (r.state != STATE_DONE) begin
            @(negedge ring_clk);
        end
        drop_request(r);
        rdata = r.rdata;
        result = r.result;
        cycles = r.answered_at - r.first_sent;
        immediate = r.immediate;
    endtask

    // As transfer, but while ring_clk is low the request is driven at once,
    // so that the slave sees it at the next rising edge.
    task automatic transfer_soon(input bit write, input bit [19:0] addr, input bit [31:0] data,
                                 output bit [31:0] rdata, output int result);
        RingRequest r = new(write, addr, data);
        if (ring_clk === 1'b0 && sent_request == null && !sent_foreign) begin
            ring_frame_t f = r.frame();
            r.state = STATE_SENT;
            r.first_sent = cycle;
            sent_request = r;
            sent_last = f;
            in_valid = f.valid;
            in_resp = f.resp;
            in_write = f.write;
            in_err = f.err;
            in_addr = f.addr;
            in_data = f.data;
        end else begin
            r.send_at = cycle + 1;
        end
        requests.push_back(r);
        while (r.state != STATE_DONE) begin
            @(negedge ring_clk);
        end
        drop_request(r);
        rdata = r.rdata;
        result = r.result;
    endtask

    task automatic send_foreign(input bit write, input bit err, input bit [19:0] addr, input bit [31:0] data);
        foreign_queue.push_back('{valid: 1'b1, resp: 1'b1, write: write, err: err, addr: addr, data: data});
    endtask

endmodule
