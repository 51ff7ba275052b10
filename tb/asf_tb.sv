// ==========================================================================
// asf_tb.sv : self-checking slice testbench
// ==========================================================================

`timescale 1ns/1ps

module asf_tb;

    // ======================================================================
    // Constants
    // ======================================================================

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
    localparam logic [11:0] REG_THRESHOLD   = 12'h014;
    localparam logic [11:0] REG_MERGE_AGE   = 12'h018;
    localparam logic [11:0] REG_COMMAND     = 12'h01C;
    localparam logic [11:0] REG_ADAPTER0    = 12'h020;
    localparam logic [11:0] REG_ADAPTER1    = 12'h024;
    localparam logic [11:0] REG_ADAPTER2    = 12'h028;
    localparam logic [11:0] REG_SEED_INDEX  = 12'h030;
    localparam logic [11:0] REG_SEED_DATA   = 12'h034;
    localparam logic [11:0] REG_CNT_BEATS   = 12'h040;
    localparam logic [11:0] REG_CNT_CANDIDATES = 12'h048;
    localparam logic [11:0] REG_CNT_RESULTS = 12'h04C;
    localparam logic [11:0] REG_CNT_PASSED  = 12'h050;
    localparam logic [11:0] REG_CNT_STALLS  = 12'h060;

    localparam int STATUS_CORE_READY  = 0;
    localparam int STATUS_FLUSH_BUSY  = 1;
    localparam int STATUS_RESEND_BUSY = 2;

    localparam logic [7:0] OP_END           = 8'h00;
    localparam logic [7:0] OP_BEAT          = 8'h01;
    localparam logic [7:0] OP_IDLE          = 8'h02;
    localparam logic [7:0] OP_DRAIN         = 8'h03;
    localparam logic [7:0] OP_MARK          = 8'h04;
    localparam logic [7:0] OP_FLUSH         = 8'h05;
    localparam logic [7:0] OP_RECORDS       = 8'h06;
    localparam logic [7:0] OP_PHASE         = 8'h07;
    localparam logic [7:0] OP_COUNTERS      = 8'h08;
    localparam logic [7:0] OP_WRITE         = 8'h09;
    localparam logic [7:0] OP_HOOK          = 8'h0A;
    localparam logic [7:0] OP_MEASURE_START = 8'h0B;
    localparam logic [7:0] OP_MEASURE_END   = 8'h0C;
    localparam logic [7:0] OP_SEED          = 8'h0D;
    localparam logic [7:0] OP_REC_READY     = 8'h0E;
    localparam logic [7:0] OP_QUIET         = 8'h0F;
    localparam logic [7:0] OP_PROBE         = 8'h10;
    localparam logic [7:0] OP_DISCARD       = 8'h11;
    localparam logic [7:0] OP_DROPPED       = 8'h12;
    localparam logic [7:0] OP_SEED_ASYNC    = 8'h13;
    localparam logic [7:0] OP_FILL          = 8'h18;

    // reserved bits set: no record can match it
    localparam logic [63:0] NO_ALTERNATIVE  = 64'hC000_0000_0000_0000;

    localparam int HOOK_RESET_CORE   = 1;
    localparam int HOOK_RESET_FABRIC = 2;
    localparam int HOOK_SEED_WRITER  = 3;
    localparam int HOOK_SATURATE     = 4;
    localparam int HOOK_SWEEP_CORE   = 6;
    localparam int HOOK_SWEEP_FABRIC = 7;
    localparam int HOOK_RECONFIGURE  = 8;
    localparam int HOOK_IRQ          = 9;
    localparam int HOOK_BOTH_RESETS  = 10;
    localparam int HOOK_REGISTERS    = 11;
    localparam int HOOK_RELEASE      = 12;
    localparam int HOOK_WRITE_CORE_RESET   = 13;
    localparam int HOOK_WRITE_FABRIC_RESET = 14;
    localparam int HOOK_RESET_CYCLE        = 15;
    localparam int HOOK_WRITE_PAIR_RESET   = 16;
    localparam int HOOK_CUT_READ           = 20;
    localparam int HOOK_FABRIC_SCAN        = 21;
    localparam int HOOK_SKEW_SEED          = 22;

    localparam int SCRIPT_DEPTH  = 65536;
    localparam int RECORD_DEPTH  = 4096;
    localparam int CONFIG_WORDS  = 70;
    localparam int COUNTER_CHECKS = 16;

    localparam logic [31:0] MERGE_AGE_DEFAULT = 32'd4608;

    localparam real HCLK_HALF_NS     = 1.0;
    localparam real SETTLE_NS        = 0.02;
    localparam real RST_N_MINIMUM_NS = 40.0;
    localparam int  HRESETN_MINIMUM  = 16;

    // ======================================================================
    // Clocks
    // ======================================================================

    real period_ns;
    real clk_high_ns;
    real clk_low_ns;
    logic clk;
    logic hclk;

    // Between the scenarios of one run both clocks stop low and start
    // again as at time 0, so each scenario meets the same phases of clk
    // against hclk as when it runs alone.
    logic clocks_held = 1'b0;
    logic clk_parked = 1'b0;
    logic hclk_parked = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.909;
        clk_high_ns = $itor($rtoi(period_ns * 500.0)) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        clk = 1'b0;
        forever begin
            while (!clocks_held) begin
                #(clk_low_ns) clk = 1'b1;
                #(clk_high_ns) clk = 1'b0;
            end
            clk_parked = 1'b1;
            wait (!clocks_held);
            clk_parked = 1'b0;
        end
    end

    initial begin
        hclk = 1'b0;
        forever begin
            #0.37;
            while (!clocks_held) begin
                #(HCLK_HALF_NS) hclk = 1'b1;
                #(HCLK_HALF_NS) hclk = 1'b0;
            end
            hclk_parked = 1'b1;
            wait (!clocks_held);
            hclk_parked = 1'b0;
        end
    end

    // Wait 1 ns after parking. The always blocks of the last falling edges
    // would otherwise step the noise and back-pressure LFSRs once more after
    // they are seeded for the next scenario.
    task automatic restart_clocks();
        clocks_held = 1'b1;
        wait (clk_parked && hclk_parked);
        #1.0;
        clocks_held = 1'b0;
    endtask

    // ======================================================================
    // Design
    // ======================================================================

    logic        rst_n;
    logic        hresetn;
    logic        bc_valid;
    logic        bc_ready;
    logic [63:0] bc_data;
    logic        rec_valid;
    logic        rec_ready;
    logic [63:0] rec_data;
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic        hready;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;
    logic        scan_en;
    logic        test_mode;
    logic [13:0] scan_in;
    logic [13:0] scan_out;

    // single slave, so the bus ready is its own
    assign hready = hreadyout;

    asf_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .bc_valid  (bc_valid),
        .bc_ready  (bc_ready),
        .bc_data   (bc_data),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready),
        .rec_data  (rec_data),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hrdata    (hrdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .irq       (irq),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ======================================================================
    // Run state
    // ======================================================================

    string test_name;
    int    errors;
    longint cycle;
    logic  checks_armed;

    logic [95:0] script_memory [SCRIPT_DEPTH];
    logic [79:0] record_memory [RECORD_DEPTH];
    logic [31:0] config_memory [CONFIG_WORDS];
    logic [31:0] counter_memory [COUNTER_CHECKS * 11];

    logic [63:0] expected [1024][$];
    logic [63:0] alternative [1024][$];
    int    outstanding;
    int    records_seen;
    int    records_discarded;
    int    either_records;
    int    alternative_records;
    int    beats_since_reset;
    int    beats_total;
    realtime beat_end_time;
    logic [31:0] results_mark;
    logic [31:0] noise;

    logic [27:0] seed_shadow [64];
    logic        seed_priority_valid;
    logic [5:0]  seed_priority_index;
    logic        seed_writer_on;
    logic        seed_writer_busy;
    int          seed_writes;
    logic [33:0] seed_async [$];
    logic        seed_async_busy;

    int    rec_ready_mode;
    int    rec_ready_hold;
    logic [31:0] rec_lfsr;

    logic  fabric_hook_busy;
    logic  rate_busy;
    logic  ahb_busy;
    int    engines;

    function automatic void fail(input string message);
        errors++;
        $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // a hang ends the run at once
    task automatic fatal(input string message);
        fail(message);
        $display("BENCH FAIL");
        $finish;
    endtask

    always @(posedge clk) cycle <= cycle + 1;

    function automatic logic [31:0] lfsr_next(input logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // ======================================================================
    // Watchdog
    // ======================================================================

    real     watchdog_us;
    realtime watchdog_end = 0.0;

    // armed again at the start of every scenario
    task automatic arm_watchdog();
        if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
            case (test_name)
                "workload":     watchdog_us = 100.0;
                "backpressure": watchdog_us = 75.0;
                "reset_both":   watchdog_us = 60.0;
                "saturate":     watchdog_us = 80.0;
                "merge_wrap":   watchdog_us = 120.0;
                "merge_epoch":  watchdog_us = 120.0;
                "reset_write_seed":   watchdog_us = 300.0;
                "reset_write_core":   watchdog_us = 300.0;
                "reset_write_fabric": watchdog_us = 400.0;
                "reset_cycle":        watchdog_us = 100.0;
                "reset_write_pair":   watchdog_us = 200.0;
                "batch_end":          watchdog_us = 100.0;
                "verify_burst":       watchdog_us = 60.0;
                "read_wrap":          watchdog_us = 400.0;
                "reset_skew_seed":    watchdog_us = 200.0;
                default:        watchdog_us = 30.0;
            endcase
        end
        watchdog_end = $realtime + 1.0 + watchdog_us * 1000.0;
    endtask

    initial begin
        forever begin
            if (watchdog_end > 0.0 && $realtime >= watchdog_end) begin
                fail($sformatf("watchdog expired in run %s", test_name));
                $display("BENCH FAIL");
                $finish;
            end
            if (watchdog_end > $realtime && watchdog_end - $realtime < 1000.0)
                #(watchdog_end - $realtime);
            else
                #1000.0;
        end
    end

    // ======================================================================
    // Output checks
    // ======================================================================

    always @(negedge clk) begin
        #(SETTLE_NS);
        if (checks_armed && rst_n && hresetn) begin
            if ($isunknown(bc_ready))
                fail("bc_ready unknown");
            if ($isunknown(rec_valid))
                fail("rec_valid unknown");
            if (rec_valid === 1'b1 && $isunknown(rec_data))
                fail("rec_data unknown while valid");
        end
    end

    always @(negedge hclk) begin
        #(SETTLE_NS);
        if (checks_armed && hresetn && $isunknown({hreadyout, hresp, irq}))
            fail("AHB outputs or irq unknown");
    end

    // ======================================================================
    // Records
    // ======================================================================

    function automatic string record_text(input logic [63:0] record);
        return $sformatf("well %0d start %0d end %0d distance %0d merged %0d split %0d",
                         record[9:0], $signed(record[29:10]), $signed(record[49:30]),
                         record[54:50], record[60:55], record[61]);
    endfunction

    logic trace;
    initial trace = $test$plusargs("trace");

    always @(negedge clk) begin
        #(SETTLE_NS);
        if (trace && bc_valid === 1'b1 && bc_ready === 1'b1)
            $display("trace %0d beat %h well %0d position %0d first %0d last %0d",
                     cycle, bc_data, bc_data[41:32], bc_data[61:42], bc_data[63], bc_data[62]);
        if (trace && rec_valid === 1'b1 && rec_ready === 1'b1)
            $display("trace %0d record %s", cycle, record_text(rec_data));
    end

    // a transfer takes place at the next rising edge
    always @(negedge clk) begin
        #(SETTLE_NS);
        if (rst_n && rec_valid === 1'b1 && rec_ready === 1'b1) begin
            records_seen++;
            if (rec_data[63:62] != 2'b00)
                fail($sformatf("record reserved bits set: %h", rec_data));
            if (expected[rec_data[9:0]].size() == 0) begin
                fail($sformatf("unexpected record: %s", record_text(rec_data)));
            end else begin
                if (expected[rec_data[9:0]][0] !== rec_data
                        && alternative[rec_data[9:0]][0] !== rec_data)
                    fail($sformatf("record mismatch:\n    got      %s\n    expected %s",
                                   record_text(rec_data),
                                   record_text(expected[rec_data[9:0]][0])));
                if (alternative[rec_data[9:0]][0] !== NO_ALTERNATIVE)
                    either_records++;
                if (expected[rec_data[9:0]][0] !== rec_data
                        && alternative[rec_data[9:0]][0] === rec_data)
                    alternative_records++;
                void'(expected[rec_data[9:0]].pop_front());
                void'(alternative[rec_data[9:0]].pop_front());
                outstanding--;
            end
        end
    end

    // record back-pressure patterns
    always @(negedge clk) begin
        rec_lfsr <= lfsr_next(rec_lfsr);
        case (rec_ready_mode)
            0: rec_ready <= 1'b1;
            1: rec_ready <= rec_lfsr[3] | rec_lfsr[7];
            default: begin
                rec_ready <= 1'b0;
                if (rec_ready_hold > 0)
                    rec_ready_hold <= rec_ready_hold - 1;
                else
                    rec_ready_mode <= 1;
            end
        endcase
    end

    task automatic expect_record(input logic [63:0] record,
                                 input logic [63:0] other = NO_ALTERNATIVE);
        expected[record[9:0]].push_back(record);
        alternative[record[9:0]].push_back(other);
        outstanding++;
    endtask

    // A line of phase p with bit 15 set is an alternative to the line before.
    task automatic load_phase(input int phase);
        int count;
        logic [63:0] other;
        count = 0;
        for (int index = 0; index < RECORD_DEPTH; index++) begin
            if (record_memory[index][79:64] == 16'hFFFF)
                break;
            if (record_memory[index][79:64] == phase[15:0]) begin
                other = NO_ALTERNATIVE;
                if (index + 1 < RECORD_DEPTH
                        && record_memory[index + 1][79:64] == {1'b1, phase[14:0]})
                    other = record_memory[index + 1][63:0];
                expect_record(record_memory[index][63:0], other);
                count++;
            end
        end
        $display("phase %0d: %0d records expected", phase, count);
    endtask

    task automatic discard_expected();
        int count;
        count = 0;
        for (int well = 0; well < 1024; well++) begin
            count += expected[well].size();
            expected[well].delete();
            alternative[well].delete();
        end
        outstanding = 0;
        records_discarded += count;
        $display("%0d expected records discarded at the core reset", count);
    endtask

    task automatic wait_records(input int timeout_cycles);
        int waited;
        waited = 0;
        while (outstanding > 0 && waited < timeout_cycles) begin
            @(negedge clk);
            waited++;
        end
        if (outstanding > 0) begin
            fail($sformatf("%0d expected records missing", outstanding));
            for (int well = 0; well < 1024; well++)
                foreach (expected[well][index])
                    $display("    missing %s", record_text(expected[well][index]));
        end
        repeat (100) @(negedge clk);
    endtask

    // ======================================================================
    // AHB-Lite master
    // ======================================================================

    task automatic ahb_lock();
        while (ahb_busy)
            @(negedge hclk);
        ahb_busy = 1'b1;
    endtask

    task automatic ahb_unlock();
        ahb_busy = 1'b0;
    endtask

    // One transfer. Inputs change on falling edges, outputs are sampled just
    // after them, and the task ends on the falling edge after completion.
    task automatic ahb_transfer(input logic write, input logic [11:0] address,
                                input logic [2:0] size, input logic [31:0] write_data,
                                output logic [31:0] read_data, output logic error,
                                output int waits, output logic aborted);
        logic previous_error;
        logic ready;
        int   guard;
        aborted = 1'b0;
        error = 1'b0;
        waits = 0;
        read_data = '0;
        @(negedge hclk);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        hsize = size;
        guard = 0;
        do begin
            #(SETTLE_NS);
            ready = hreadyout;
            @(negedge hclk);
            guard++;
        end while (hresetn && ready !== 1'b1 && guard < 4000);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? write_data : noise;
        if (!hresetn) begin
            aborted = 1'b1;
            return;
        end
        previous_error = 1'b0;
        do begin
            #(SETTLE_NS);
            ready = hreadyout;
            if (ready === 1'b1) begin
                read_data = hrdata;
                error = hresp;
            end else begin
                previous_error = hresp;
                waits++;
            end
            @(negedge hclk);
            guard++;
        end while (hresetn && ready !== 1'b1 && guard < 4000);
        if (!hresetn) begin
            aborted = 1'b1;
            return;
        end
        if (guard >= 4000)
            fatal($sformatf("AHB transfer to %03h never completed", address));
        if (error && (waits == 0 || !previous_error))
            fail($sformatf("AHB error response to %03h is not two cycles", address));
        if (!write && !error && $isunknown(read_data))
            fail($sformatf("AHB read of %03h returned unknown bits", address));
    endtask

    task automatic ahb_write_raw(input logic [11:0] address, input logic [31:0] data,
                                 input logic [2:0] size, output logic error,
                                 output int waits);
        logic [31:0] unused;
        logic aborted;
        ahb_lock();
        ahb_transfer(1'b1, address, size, data, unused, error, waits, aborted);
        ahb_unlock();
    endtask

    task automatic ahb_read_raw(input logic [11:0] address, input logic [2:0] size,
                                output logic [31:0] data, output logic error);
        int waits;
        logic aborted;
        ahb_lock();
        ahb_transfer(1'b0, address, size, '0, data, error, waits, aborted);
        ahb_unlock();
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic error;
        int waits;
        ahb_write_raw(address, data, 3'd2, error, waits);
        if (error)
            fail($sformatf("write of %08h to %03h ended in ERROR", data, address));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic error;
        ahb_read_raw(address, 3'd2, data, error);
        if (error)
            fail($sformatf("read of %03h ended in ERROR", address));
    endtask

    task automatic check_register(input logic [11:0] address, input logic [31:0] value,
                                  input string what);
        logic [31:0] data;
        read_register(address, data);
        if (data !== value)
            fail($sformatf("%s: register %03h reads %08h, expected %08h",
                           what, address, data, value));
    endtask

    task automatic snapshot();
        write_register(REG_COMMAND, 32'h2);
    endtask

    task automatic read_counter(input logic [11:0] address, output logic [31:0] value);
        snapshot();
        read_register(address, value);
    endtask

    task automatic wait_core_ready(input string what);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_register(REG_STATUS, status);
            polls++;
        end while ((!status[STATUS_CORE_READY] || status[STATUS_RESEND_BUSY]) && polls < 2000);
        if (polls >= 2000)
            fatal($sformatf("%s: STATUS never showed the core ready", what));
    endtask

    // ======================================================================
    // Base-call driver
    // ======================================================================

    // Starts and ends on a falling clk edge. The beat is taken at the rising
    // edge that follows a falling edge where bc_ready is seen high.
    task automatic send_beat(input logic [63:0] word, input int gap);
        logic ready;
        int guard;
        // back-to-back beats stay on the falling edge where the last one ended
        if ($realtime != beat_end_time)
            @(negedge clk);
        for (int index = 0; index < gap; index++) begin
            bc_valid = 1'b0;
            bc_data = {noise, noise ^ 32'h5A5A_A5A5};
            @(negedge clk);
        end
        bc_valid = 1'b1;
        bc_data = word;
        guard = 0;
        do begin
            #(SETTLE_NS);
            ready = bc_ready;
            @(negedge clk);
            guard++;
            if (guard == 20000)
                fatal("bc_ready stayed low for 20000 cycles");
        end while (ready !== 1'b1);
        beats_since_reset++;
        beats_total++;
        bc_valid = 1'b0;
        bc_data = {noise ^ 32'h0F0F_F0F0, noise};
        beat_end_time = $realtime;
    endtask

    always @(negedge clk) noise <= lfsr_next(noise);

    // ======================================================================
    // Resets and configuration
    // ======================================================================

    task automatic apply_resets(input real core_ns, input int fabric_cycles);
        checks_armed = 1'b0;
        @(negedge hclk);
        hresetn <= 1'b0;
        rst_n = 1'b0;
        fork
            begin
                #(core_ns);
                rst_n = 1'b1;
            end
            begin
                repeat (fabric_cycles) @(negedge hclk);
                hresetn <= 1'b1;
            end
        join
        beats_since_reset = 0;
        @(negedge hclk);
        checks_armed = 1'b1;
        wait_core_ready("resets");
    endtask

    task automatic load_seed_table();
        for (int index = 0; index < 64; index++) begin
            seed_shadow[index] = config_memory[index][27:0];
            write_register(REG_SEED_INDEX, index);
            write_register(REG_SEED_DATA, config_memory[index]);
        end
    endtask

    task automatic load_registers();
        write_register(REG_ADAPTER0, config_memory[64]);
        write_register(REG_ADAPTER1, config_memory[65]);
        write_register(REG_ADAPTER2, config_memory[66]);
        write_register(REG_THRESHOLD, config_memory[67]);
        write_register(REG_MERGE_AGE, config_memory[68]);
        write_register(REG_CTRL, config_memory[69]);
    endtask

    // ======================================================================
    // Counters
    // ======================================================================

    task automatic check_counters(input int index);
        logic [31:0] value;
        logic [31:0] exact;
        logic [31:0] minimum;
        string names [9];
        names = '{"CNT_BEATS", "CNT_DROPPED", "CNT_CANDIDATES", "CNT_RESULTS",
                  "CNT_PASSED", "CNT_RECORDS", "CNT_SPLITS", "CNT_TAIL_DROPS",
                  "CNT_STALLS"};
        exact = counter_memory[11 * index];
        minimum = counter_memory[11 * index + 1];
        snapshot();
        for (int counter = 0; counter < 9; counter++) begin
            read_register(REG_CNT_BEATS + 12'(4 * counter), value);
            $display("%-15s %0d", names[counter], value);
            if (exact[counter] && value !== counter_memory[11 * index + 2 + counter])
                fail($sformatf("%s is %0d, expected %0d", names[counter], value,
                               counter_memory[11 * index + 2 + counter]));
            if (minimum[counter] && value < counter_memory[11 * index + 2 + counter])
                fail($sformatf("%s is %0d, expected at least %0d", names[counter],
                               value, counter_memory[11 * index + 2 + counter]));
            if (counter == 0 && value !== beats_since_reset)
                fail($sformatf("CNT_BEATS is %0d, the bench sent %0d", value,
                               beats_since_reset));
        end
    endtask

    task automatic mark_results();
        read_counter(REG_CNT_RESULTS, results_mark);
    endtask

    task automatic drain_results(input logic [31:0] count);
        logic [31:0] value;
        logic [31:0] last;
        int stalled;
        stalled = 0;
        last = 0;
        forever begin
            read_counter(REG_CNT_RESULTS, value);
            if (value - results_mark == count)
                break;
            if (value - results_mark > count) begin
                fail($sformatf("%0d results, the model gives %0d", value - results_mark, count));
                break;
            end
            if (value == last) begin
                stalled++;
                if (stalled == 100)
                    fatal($sformatf("results stopped at %0d of %0d", value - results_mark, count));
            end else begin
                stalled = 0;
            end
            last = value;
            repeat (40) @(negedge clk);
        end
        @(negedge clk);
    endtask

    task automatic flush(input logic held = 1'b0);
        logic [31:0] status;
        logic [31:0] flags;
        logic seen_busy;
        int polls;
        write_register(REG_COMMAND, 32'h1);
        polls = 0;
        seen_busy = 1'b0;
        do begin
            read_register(REG_STATUS, status);
            seen_busy |= status[STATUS_FLUSH_BUSY];
            polls++;
        end while (status[STATUS_FLUSH_BUSY] && polls < 20000);
        if (held && !seen_busy)
            fail("STATUS.FLUSH_BUSY never seen while records were held back");
        if (polls >= 20000)
            fatal("STATUS.FLUSH_BUSY never fell");
        polls = 0;
        do begin
            read_register(REG_IRQ_STATUS, flags);
            polls++;
        end while (!flags[2] && polls < 20);
        if (!flags[2])
            fail("IRQ_STATUS.FLUSH_DONE not set after a flush");
        write_register(REG_IRQ_STATUS, 32'h4);
        polls = 0;
        do begin
            read_register(REG_IRQ_STATUS, flags);
            polls++;
        end while (flags[2] && polls < 20);
        if (flags[2])
            fail("IRQ_STATUS.FLUSH_DONE not cleared by a write of 1");
        @(negedge clk);
    endtask

    task automatic check_irq(input logic [3:0] bits);
        logic [31:0] flags;
        int polls;
        polls = 0;
        do begin
            read_register(REG_IRQ_STATUS, flags);
            polls++;
        end while ((flags[3:0] & bits) != bits && polls < 20);
        if ((flags[3:0] & bits) != bits)
            fail($sformatf("IRQ_STATUS %h lacks %h", flags[3:0], bits));
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE clear");
        write_register(REG_IRQ_ENABLE, {28'd0, bits});
        repeat (3) @(negedge hclk);
        if (irq !== 1'b1)
            fail($sformatf("irq low with IRQ_STATUS %h and IRQ_ENABLE %h", flags[3:0], bits));
        write_register(REG_IRQ_STATUS, {28'd0, bits});
        polls = 0;
        do begin
            read_register(REG_IRQ_STATUS, flags);
            polls++;
        end while ((flags[3:0] & bits) != 0 && polls < 20);
        if ((flags[3:0] & bits) != 0)
            fail($sformatf("IRQ_STATUS %h not cleared by writing %h", flags[3:0], bits));
        repeat (3) @(negedge hclk);
        if (irq !== 1'b0)
            fail("irq still high after the flags were cleared");
        write_register(REG_IRQ_ENABLE, 32'h0);
    endtask

    // ======================================================================
    // Figures
    // ======================================================================

    longint measure_cycle;
    longint measure_held;
    longint held_cycles;

    always @(negedge clk) begin
        #(SETTLE_NS);
        if (bc_valid === 1'b1 && bc_ready !== 1'b1)
            held_cycles <= held_cycles + 1;
    end
    int     measure_beats;

    task automatic verify_rate(input int start_cycles, input int window_cycles);
        logic [31:0] first;
        logic [31:0] second;
        logic [31:0] id;
        longint first_cycle;
        longint second_cycle;
        repeat (start_cycles) @(negedge clk);
        snapshot();
        first_cycle = cycle;
        read_register(REG_CNT_RESULTS, first);
        repeat (window_cycles) @(negedge clk);
        snapshot();
        second_cycle = cycle;
        read_register(REG_CNT_RESULTS, second);
        read_register(REG_ID, id);
        $display("FIGURE verified_per_kcycle %0d",
                 (longint'(second - first) * 1000) / (second_cycle - first_cycle));
        $display("FIGURE engines %0d", id[7:0]);
    endtask

    // ======================================================================
    // Verify rate while it holds work
    // ======================================================================

    logic   backlog_sampling = 1'b0;
    logic   backlog_sampler_busy = 1'b0;
    int     backlog_least;
    int     backlog_window;
    int     backlog_judged;
    int     backlog_peak;

    // Samples run back to back from OP_MEASURE_START with a nonzero
    // argument until OP_MEASURE_END. A window spans consecutive samples that
    // each show at least backlog_least candidates in verify (CNT_CANDIDATES
    // less CNT_RESULTS, from one snapshot). Windows shorter than
    // backlog_window cycles are not judged, because the engines' completions
    // come in steps that a short window does not average out.
    task automatic judge_backlog_window(input longint first_cycle, input longint last_cycle,
                                        input logic [31:0] results);
        longint cycles;
        longint tenths;
        cycles = last_cycle - first_cycle;
        if (cycles < backlog_window) begin
            $display("backlog of %0d or more for %0d cycles, too short to judge",
                     backlog_least, cycles);
            return;
        end
        backlog_judged++;
        tenths = (longint'(results) * 10000) / cycles;
        $display("backlog of %0d or more for %0d cycles from cycle %0d: %0d results, %0d.%0d per kilocycle",
                 backlog_least, cycles, first_cycle, results, tenths / 10, tenths % 10);
        if (longint'(results) * 64 < longint'(engines) * cycles)
            fail($sformatf("verify gave %0d.%0d results per kilocycle while it held work, below ENGINES / 64 (%0d engines)",
                           tenths / 10, tenths % 10, engines));
    endtask

    task automatic backlog_sampler();
        logic [31:0] candidates;
        logic [31:0] results;
        logic [31:0] first_results;
        longint first_cycle;
        longint last_cycle;
        logic [31:0] last_results;
        longint sample_cycle;
        logic   counting;
        int     held;
        counting = 1'b0;
        while (backlog_sampling) begin
            snapshot();
            sample_cycle = cycle;
            read_register(REG_CNT_CANDIDATES, candidates);
            read_register(REG_CNT_RESULTS, results);
            held = int'(candidates - results);
            if (held > backlog_peak)
                backlog_peak = held;
            if (held >= backlog_least) begin
                if (!counting) begin
                    first_cycle = sample_cycle;
                    first_results = results;
                    counting = 1'b1;
                end
                last_cycle = sample_cycle;
                last_results = results;
            end else if (counting) begin
                judge_backlog_window(first_cycle, last_cycle, last_results - first_results);
                counting = 1'b0;
            end
        end
        if (counting)
            judge_backlog_window(first_cycle, last_cycle, last_results - first_results);
        backlog_sampler_busy = 1'b0;
    endtask

    task automatic start_backlog_rate(input int least, input int window);
        backlog_least = least;
        backlog_window = window;
        backlog_judged = 0;
        backlog_peak = 0;
        backlog_sampling = 1'b1;
        backlog_sampler_busy = 1'b1;
        fork backlog_sampler(); join_none
    endtask

    // A run whose backlog never lasted a whole window fails, because its
    // rate was never judged.
    task automatic end_backlog_rate();
        backlog_sampling = 1'b0;
        while (backlog_sampler_busy)
            @(negedge clk);
        $display("peak backlog in verify %0d candidates, %0d windows judged", backlog_peak,
                 backlog_judged);
        if (engines == 0)
            fail("ENGINES not read from ID, so the verify rate has no bar");
        if (backlog_judged == 0)
            fail($sformatf("verify never held %0d candidates for %0d cycles, so its rate was not judged",
                           backlog_least, backlog_window));
    endtask

    // ======================================================================
    // Seed writes during traffic
    // ======================================================================

    // Seed writes beside the beat stream, so that lookups meet them. They
    // leave in the order of the script.
    task automatic seed_write_worker();
        logic [33:0] entry;
        logic [31:0] unused;
        logic error;
        logic aborted;
        int waits;
        while (seed_async.size() > 0) begin
            entry = seed_async.pop_front();
            ahb_lock();
            ahb_transfer(1'b1, REG_SEED_INDEX, 3'd2, {26'd0, entry[33:28]}, unused,
                         error, waits, aborted);
            if (error)
                fail("SEED_INDEX write ended in ERROR");
            ahb_transfer(1'b1, REG_SEED_DATA, 3'd2, {4'd0, entry[27:0]}, unused,
                         error, waits, aborted);
            if (error)
                fail("SEED_DATA write ended in ERROR");
            ahb_unlock();
        end
        seed_async_busy = 1'b0;
    endtask

    task automatic seed_writer(input int period);
        longint started;
        logic [5:0] index;
        index = 0;
        seed_writer_busy = 1'b1;
        while (seed_writer_on) begin
            started = cycle;
            if (seed_priority_valid) begin
                index = seed_priority_index;
                seed_priority_valid = 1'b0;
            end
            write_register(REG_SEED_INDEX, {26'd0, index});
            write_register(REG_SEED_DATA, {4'd0, seed_shadow[index]});
            seed_writes++;
            index = index + 1;
            while (cycle - started < period)
                @(negedge clk);
        end
        seed_writer_busy = 1'b0;
    endtask

    // ======================================================================
    // Core reset in mid-traffic
    // ======================================================================

    task automatic reset_core_in_traffic(input logic [4:0] new_threshold);
        logic [31:0] earlier;
        logic [31:0] later;
        logic [31:0] status;
        logic [31:0] unused;
        logic error;
        logic aborted;
        int waits;
        longint released;
        longint ready_cycle;
        longint last_busy;
        int low_cycles;
        realtime reset_start;

        read_register(REG_THRESHOLD, earlier);

        // a beat stays offered while the reset lands
        @(negedge clk);
        bc_valid = 1'b1;
        bc_data = {1'b1, 1'b0, 20'd0, 10'd1023, noise};
        #(period_ns * 0.3);
        rst_n = 1'b0;
        reset_start = $realtime;
        repeat (6) @(negedge clk);
        bc_valid = 1'b0;
        low_cycles = 0;
        while ($realtime - reset_start < RST_N_MINIMUM_NS + 5.0) begin
            #(SETTLE_NS);
            if (bc_ready !== 1'b0)
                fail("bc_ready high during the core reset");
            if (rec_valid !== 1'b0)
                fail("rec_valid high during the core reset");
            @(negedge clk);
        end
        rst_n = 1'b1;
        released = cycle;
        beats_since_reset = 0;

        // a core write in the first hclk cycle after the release
        ahb_lock();
        ahb_transfer(1'b1, REG_THRESHOLD, 3'd2, {27'd0, new_threshold}, unused, error,
                     waits, aborted);
        ahb_unlock();
        $display("THRESHOLD write right after rst_n: %s after %0d wait states",
                 error ? "ERROR" : "OKAY", waits);
        if (!error)
            fail("core write in the first hclk cycle after rst_n ended OKAY, expected ERROR");

        // bc_ready stays low until the resend has ended
        last_busy = released;
        ready_cycle = 0;
        fork
            begin
                while (bc_ready !== 1'b1)
                    @(negedge clk);
                ready_cycle = cycle;
            end
            begin
                do begin
                    read_register(REG_STATUS, status);
                    if (status[STATUS_RESEND_BUSY] || !status[STATUS_CORE_READY])
                        last_busy = cycle;
                end while (status[STATUS_RESEND_BUSY] || !status[STATUS_CORE_READY]);
            end
        join
        $display("bc_ready rose %0d cycles after rst_n, resend last seen busy at %0d",
                 ready_cycle - released, last_busy - released);
        if (ready_cycle - released < 8)
            fail("bc_ready rose before the reset could have been synchronized");
        if (ready_cycle + 16 < last_busy)
            fail("bc_ready rose while the resend was still running");

        read_register(REG_THRESHOLD, later);
        if (error && later !== earlier)
            fail($sformatf("THRESHOLD %0d after an ERROR write, expected %0d", later, earlier));
        if (!error && later !== {27'd0, new_threshold})
            fail($sformatf("THRESHOLD %0d after an OKAY write of %0d", later, new_threshold));
        check_register(REG_ADAPTER0, config_memory[64], "after rst_n");
        check_register(REG_ADAPTER1, config_memory[65], "after rst_n");
        check_register(REG_ADAPTER2, config_memory[66], "after rst_n");
        check_register(REG_MERGE_AGE, config_memory[68], "after rst_n");
        check_register(REG_CTRL, config_memory[69], "after rst_n");
        @(negedge clk);
    endtask

    // ======================================================================
    // Fabric reset in mid-traffic
    // ======================================================================

    task automatic reset_fabric_in_traffic();
        logic [31:0] data;
        logic ready;
        logic watching;
        int waits;
        int stalls;
        logic [31:0] unused;
        logic error;
        logic aborted;

        ahb_lock();
        @(negedge hclk);
        hresetn = 1'b0;
        stalls = 0;
        watching = 1'b1;
        fork
            while (watching) begin
                @(negedge clk);
                #(SETTLE_NS);
                if (bc_valid === 1'b1 && bc_ready !== 1'b1)
                    stalls++;
            end
        join_none
        repeat (HRESETN_MINIMUM + 4) @(negedge hclk);

        // write and read in the first cycles after the release
        hresetn = 1'b1;
        hsel = 1'b1;
        haddr = REG_SEED_INDEX;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        #(SETTLE_NS);
        if (hreadyout !== 1'b1)
            fail("HREADYOUT low in the first cycle after hresetn");
        @(negedge hclk);
        hwrite = 1'b0;
        hwdata = 32'h2A;
        do begin
            #(SETTLE_NS);
            ready = hreadyout;
            error = hresp;
            @(negedge hclk);
        end while (ready !== 1'b1);
        if (error)
            fail("ERROR for the write in the first cycle after hresetn");
        hsel = 1'b0;
        htrans = 2'b00;
        do begin
            #(SETTLE_NS);
            ready = hreadyout;
            error = hresp;
            data = hrdata;
            @(negedge hclk);
        end while (ready !== 1'b1);
        if (error)
            fail("ERROR for the read after the first write after hresetn");
        if (data !== 32'h2A)
            fail($sformatf("SEED_INDEX reads %h right after hresetn, expected 2a", data));

        // a core write waits for the resend
        ahb_transfer(1'b1, REG_CTRL, 3'd2, 32'h1, unused, error, waits, aborted);
        ahb_unlock();
        $display("CTRL write after hresetn: %0d wait states", waits);
        if (error)
            fail("CTRL write after hresetn ended in ERROR");
        if (waits < 4)
            fail("CTRL write during the resend saw no wait states");

        check_register(REG_THRESHOLD, 32'd9, "after hresetn");
        check_register(REG_MERGE_AGE, MERGE_AGE_DEFAULT, "after hresetn");
        check_register(REG_ADAPTER0, 32'd0, "after hresetn");
        check_register(REG_ADAPTER1, 32'd0, "after hresetn");
        check_register(REG_ADAPTER2, 32'd0, "after hresetn");
        check_register(REG_IRQ_ENABLE, 32'd0, "after hresetn");
        check_register(REG_CTRL, 32'd1, "after hresetn");
        check_register(REG_SEED_INDEX, 32'h2A, "after hresetn");
        watching = 1'b0;
        read_register(REG_STATUS, data);
        if (!data[STATUS_CORE_READY] || data[STATUS_RESEND_BUSY])
            fail($sformatf("STATUS %h after the resend", data));
        if (stalls != 0)
            fail($sformatf("a fabric reset held bc_ready low for %0d cycles", stalls));
        fabric_hook_busy = 1'b0;
    endtask

    // ======================================================================
    // Reset sweeps across a transfer between the clocks
    // ======================================================================

    int  probe_line;
    int  probe_beats;
    int  probe_results;
    int  probe_distance;
    logic [63:0] probe_record;
    logic [4:0]  threshold_low;
    logic [4:0]  threshold_high;

    task automatic run_probe(input logic [4:0] threshold);
        mark_results();
        if (threshold >= probe_distance)
            expect_record(probe_record);
        @(negedge clk);
        for (int index = 0; index < probe_beats; index++)
            send_beat(script_memory[probe_line + 1 + index][63:0], 0);
        drain_results(probe_results);
        flush();
        wait_records(20000);
    endtask

    task automatic reprogram();
        load_registers();
    endtask

    task automatic sweep_core();
        logic [31:0] earlier;
        logic [31:0] later;
        logic [31:0] value;
        logic [31:0] unused;
        logic error;
        logic aborted;
        int waits;
        int kind;
        int okay_count;
        int error_count;
        okay_count = 0;
        error_count = 0;
        for (int delay = 0; delay < 40; delay++) begin
            read_register(REG_THRESHOLD, earlier);
            kind = delay % 3;
            value = (earlier == threshold_low) ? threshold_high : threshold_low;
            error = 1'b0;
            fork
                begin
                    ahb_lock();
                    if (kind == 2)
                        ahb_transfer(1'b1, REG_COMMAND, 3'd2, 32'h2, unused, error,
                                     waits, aborted);
                    else
                        ahb_transfer(1'b1, REG_THRESHOLD, 3'd2, value, unused, error,
                                     waits, aborted);
                    ahb_unlock();
                end
                begin
                    @(negedge hclk);
                    repeat (delay) @(negedge clk);
                    #(period_ns * 0.2);
                    rst_n = 1'b0;
                    #(RST_N_MINIMUM_NS);
                    rst_n = 1'b1;
                    beats_since_reset = 0;
                end
            join
            wait_core_ready("rst_n sweep");
            read_register(REG_THRESHOLD, later);
            if (kind != 2) begin
                if (error && later !== earlier)
                    fail($sformatf("rst_n sweep %0d: THRESHOLD %0d after ERROR, was %0d",
                                   delay, later, earlier));
                if (!error && later !== value)
                    fail($sformatf("rst_n sweep %0d: THRESHOLD %0d after OKAY write of %0d",
                                   delay, later, value));
            end else if (later !== earlier) begin
                fail($sformatf("rst_n sweep %0d: THRESHOLD moved during a snapshot", delay));
            end
            read_counter(REG_CNT_BEATS, value);
            if (value !== 0)
                fail($sformatf("rst_n sweep %0d: CNT_BEATS %0d after the core reset", delay, value));
            if (error)
                error_count++;
            else
                okay_count++;
            run_probe(later[4:0]);
        end
        $display("rst_n sweep: %0d transfers ended OKAY, %0d in ERROR", okay_count, error_count);
        if (okay_count == 0 || error_count == 0)
            fail("the rst_n sweep did not reach both outcomes");
    endtask

    task automatic sweep_fabric();
        logic [31:0] unused;
        logic [31:0] data;
        logic error;
        logic aborted;
        int waits;
        for (int delay = 0; delay < 20; delay++) begin
            fork
                begin
                    ahb_lock();
                    ahb_transfer(1'b1, REG_THRESHOLD, 3'd2, threshold_low, unused, error,
                                 waits, aborted);
                    hsel <= 1'b0;
                    htrans <= 2'b00;
                    ahb_unlock();
                end
                begin
                    @(negedge hclk);
                    repeat (delay) @(negedge hclk);
                    hresetn = 1'b0;
                    repeat (HRESETN_MINIMUM) @(negedge hclk);
                    hresetn = 1'b1;
                end
            join
            wait_core_ready("hresetn sweep");
            check_register(REG_THRESHOLD, 32'd9, "hresetn sweep");
            check_register(REG_CTRL, 32'd0, "hresetn sweep");
            check_register(REG_ADAPTER0, 32'd0, "hresetn sweep");
            write_register(REG_ADAPTER0, config_memory[64]);
            write_register(REG_ADAPTER1, config_memory[65]);
            write_register(REG_ADAPTER2, config_memory[66]);
            write_register(REG_CTRL, config_memory[69]);
            run_probe(5'd9);
        end
    endtask

    task automatic both_resets();
        logic [31:0] value;

        // the probe read is cut off by both resets together
        mark_results();
        @(negedge clk);
        for (int index = 0; index < probe_beats / 2; index++)
            send_beat(script_memory[probe_line + 1 + index][63:0], 0);
        bc_valid <= 1'b1;
        bc_data <= script_memory[probe_line + 1 + probe_beats / 2][63:0];
        fork
            apply_resets(RST_N_MINIMUM_NS, HRESETN_MINIMUM);
            begin
                repeat (4) @(negedge clk);
                bc_valid <= 1'b0;
            end
        join
        discard_expected();
        repeat (20) @(negedge clk);
        check_register(REG_THRESHOLD, 32'd9, "both resets");
        check_register(REG_CTRL, 32'd0, "both resets");
        check_register(REG_IRQ_STATUS, 32'd0, "both resets");
        read_counter(REG_CNT_BEATS, value);
        if (value !== 0)
            fail($sformatf("CNT_BEATS %0d after both resets", value));
        beats_since_reset = 0;
        reprogram();
        run_probe(config_memory[67][4:0]);
    endtask

    // ======================================================================
    // Core reset release cycle
    // ======================================================================

    // The core leaves reset at the fifth clk edge after rst_n rises (two
    // synchronizer flops, two pipeline stages, the partitions' own stage),
    // and STATUS.RESEND_BUSY shows it after two more hclk edges. STATUS is
    // read back to back, so hrdata follows the hclk view every cycle. The
    // release phase moves across both clocks, so that some releases put an
    // hclk edge between the fourth and fifth clk edges, where a release one
    // clk cycle early would be seen one hclk cycle early.
    task automatic release_sweep(input int count);
        realtime released;
        realtime clk_edges [6];
        realtime hclk_edges [2];
        realtime expected;
        realtime seen;
        int edges;
        int telling;
        int skipped;
        logic [31:0] status;
        telling = 0;
        skipped = 0;
        for (int trial = 0; trial < count; trial++) begin
            ahb_lock();
            @(negedge clk);
            rst_n = 1'b0;
            #(RST_N_MINIMUM_NS + 0.173 * trial);
            rst_n = 1'b1;
            released = $realtime;
            beats_since_reset = 0;
            seen = 0.0;
            fork
                begin
                    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
                        @(posedge clk);
                        clk_edges[edge_index] = $realtime;
                    end
                    for (int edge_index = 0; edge_index < 2; edge_index++) begin
                        @(posedge hclk);
                        hclk_edges[edge_index] = $realtime;
                    end
                end
                begin
                    @(negedge hclk);
                    hsel = 1'b1;
                    haddr = REG_STATUS;
                    htrans = 2'b10;
                    hwrite = 1'b0;
                    hsize = 3'd2;
                    for (int cycle_index = 0; cycle_index < 40 && seen == 0.0; cycle_index++) begin
                        @(negedge hclk);
                        #(SETTLE_NS);
                        if (hreadyout === 1'b1 && hrdata[STATUS_RESEND_BUSY] === 1'b1)
                            seen = $realtime - SETTLE_NS;
                    end
                    hsel = 1'b0;
                    htrans = 2'b00;
                    @(negedge hclk);
                end
            join
            ahb_unlock();
            expected = hclk_edges[1] + HCLK_HALF_NS;
            edges = 0;
            for (realtime edge_time = hclk_edges[0] - 2.0 * HCLK_HALF_NS; edge_time > clk_edges[4];
                 edge_time -= 2.0 * HCLK_HALF_NS)
                edges++;
            if (hclk_edges[0] - clk_edges[5] < 0.05 || clk_edges[5] - (hclk_edges[0] - 2.0 * HCLK_HALF_NS) < 0.05) begin
                skipped++;
            end else begin
                if (edges > 0)
                    telling++;
                if (seen < expected - 0.01 || seen > expected + 0.01)
                    fail($sformatf("release %0d: RESEND_BUSY seen at %0.3f ns, expected %0.3f ns (rst_n released at %0.3f ns)",
                                   trial, seen, expected, released));
            end
            wait_core_ready("release sweep");
        end
        $display("release sweep: %0d releases, %0d with an hclk edge between the fourth and fifth clk edges, %0d skipped",
                 count, telling, skipped);
        if (telling == 0)
            fail("no release put an hclk edge between the fourth and fifth clk edges");
    endtask

    // ======================================================================
    // Register checks
    // ======================================================================

    task automatic register_reset_values();
        logic [31:0] data;
        read_register(REG_ID, data);
        if (data[31:8] !== 24'hA5F002 || data[7:0] < 4 || data[7:0] > 12)
            fail($sformatf("ID reads %08h", data));
        engines = data[7:0];
        check_register(REG_CTRL, 32'd0, "reset value");
        check_register(REG_STATUS, 32'd1, "reset value");
        check_register(REG_IRQ_STATUS, 32'd0, "reset value");
        check_register(REG_IRQ_ENABLE, 32'd0, "reset value");
        check_register(REG_THRESHOLD, 32'd9, "reset value");
        check_register(REG_MERGE_AGE, MERGE_AGE_DEFAULT, "reset value");
        check_register(REG_COMMAND, 32'd0, "reset value");
        check_register(REG_ADAPTER0, 32'd0, "reset value");
        check_register(REG_ADAPTER1, 32'd0, "reset value");
        check_register(REG_ADAPTER2, 32'd0, "reset value");
        check_register(REG_SEED_INDEX, 32'd0, "reset value");
        for (int counter = 0; counter < 9; counter++)
            check_register(REG_CNT_BEATS + 12'(4 * counter), 32'd0, "reset value");
        if (irq !== 1'b0)
            fail("irq high after reset");
    endtask

    task automatic check_error(input logic write, input logic [11:0] address,
                               input logic [2:0] size, input string what);
        logic [31:0] data;
        logic error;
        int waits;
        if (write)
            ahb_write_raw(address, 32'hFFFF_FFFF, size, error, waits);
        else
            ahb_read_raw(address, size, data, error);
        if (!error)
            fail($sformatf("%s %s of %03h size %0d gave OKAY, expected ERROR",
                           what, write ? "write" : "read", address, size));
    endtask

    task automatic check_okay_read(input logic [11:0] address, input string what);
        logic [31:0] data;
        logic error;
        ahb_read_raw(address, 3'd2, data, error);
        if (error)
            fail($sformatf("%s: read of %03h ended in ERROR", what, address));
    endtask

    task automatic register_checks();
        logic [11:0] addresses [9];
        logic [31:0] masks [9];
        logic [31:0] restore [9];
        logic [31:0] data;
        logic [31:0] status;
        logic error;
        int waits;
        int polls;
        logic [11:0] unmapped [7];
        logic [11:0] core_writes [8];
        logic [31:0] first_stalls;

        // read/write masks
        addresses = '{REG_CTRL, REG_IRQ_ENABLE, REG_THRESHOLD, REG_MERGE_AGE, REG_ADAPTER0,
                      REG_ADAPTER1, REG_ADAPTER2, REG_SEED_INDEX, REG_IRQ_ENABLE};
        masks = '{32'h1, 32'hF, 32'h1F, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                  32'h03FF_FFFF, 32'h3F, 32'hF};
        restore = '{config_memory[69], 32'h0, config_memory[67], config_memory[68],
                    config_memory[64], config_memory[65], config_memory[66], 32'h0, 32'h0};
        for (int index = 0; index < 8; index++) begin
            write_register(addresses[index], 32'hFFFF_FFFF);
            check_register(addresses[index], masks[index], "all ones");
            write_register(addresses[index], 32'hA5C3_5A3C);
            check_register(addresses[index], 32'hA5C3_5A3C & masks[index], "pattern");
            write_register(addresses[index], 32'h0);
            check_register(addresses[index], 32'h0, "zero");
            write_register(addresses[index], restore[index]);
        end
        write_register(REG_COMMAND, 32'h2);
        check_register(REG_COMMAND, 32'h0, "COMMAND reads 0");
        check_register(REG_SEED_DATA, 32'h0, "SEED_DATA reads 0");

        // read-only registers keep their values, and the writes end OKAY
        ahb_write_raw(REG_ID, 32'h0, 3'd2, error, waits);
        if (error)
            fail("write to ID ended in ERROR");
        read_register(REG_ID, data);
        if (data[31:8] !== 24'hA5F002)
            fail("a write changed ID");
        read_register(REG_STATUS, status);
        ahb_write_raw(REG_STATUS, ~status, 3'd2, error, waits);
        if (error)
            fail("write to STATUS ended in ERROR");
        check_register(REG_STATUS, status, "write to STATUS");
        snapshot();
        for (int counter = 0; counter < 9; counter++) begin
            read_register(REG_CNT_BEATS + 12'(4 * counter), data);
            ahb_write_raw(REG_CNT_BEATS + 12'(4 * counter), ~data, 3'd2, error, waits);
            if (error)
                fail($sformatf("write to counter %03h ended in ERROR", REG_CNT_BEATS + 12'(4 * counter)));
            check_register(REG_CNT_BEATS + 12'(4 * counter), data, "write to a counter");
        end

        // an idle seed write stalls each of the four lanes for one cycle
        read_counter(REG_CNT_STALLS, first_stalls);
        for (int index = 0; index < 3; index++) begin
            write_register(REG_SEED_INDEX, index);
            write_register(REG_SEED_DATA, {4'd0, seed_shadow[index]});
        end
        read_counter(REG_CNT_STALLS, data);
        if (data - first_stalls !== 32'd12)
            fail($sformatf("CNT_STALLS rose by %0d for three idle seed writes, expected 12",
                           data - first_stalls));
        write_register(REG_SEED_INDEX, 32'h0);

        // unmapped addresses and sizes
        unmapped = '{12'h02C, 12'h038, 12'h03C, 12'h064, 12'h080, 12'h400, 12'hFFC};
        foreach (unmapped[index]) begin
            check_error(1'b0, unmapped[index], 3'd2, "unmapped");
            check_error(1'b1, unmapped[index], 3'd2, "unmapped");
        end
        check_error(1'b1, REG_THRESHOLD, 3'd0, "byte");
        check_error(1'b1, REG_THRESHOLD, 3'd1, "halfword");
        check_error(1'b1, REG_THRESHOLD, 3'd3, "doubleword");
        check_error(1'b0, REG_THRESHOLD, 3'd0, "byte");
        check_error(1'b0, REG_IRQ_ENABLE, 3'd1, "halfword");
        check_error(1'b1, REG_IRQ_ENABLE, 3'd0, "byte");
        check_register(REG_THRESHOLD, config_memory[67], "after size errors");
        check_register(REG_IRQ_ENABLE, 32'h0, "after size errors");

        // sticky flag, enable and W1C
        @(negedge clk);
        send_beat({1'b1, 1'b0, 20'd16, 10'd1000, 32'h1234_5678}, 0);
        polls = 0;
        do begin
            read_register(REG_IRQ_STATUS, data);
            polls++;
        end while (!data[0] && polls < 20);
        if (data[3:0] !== 4'b0001)
            fail($sformatf("IRQ_STATUS %h after a framing error", data[3:0]));
        repeat (3) @(negedge hclk);
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE clear");
        write_register(REG_IRQ_ENABLE, 32'hE);
        repeat (3) @(negedge hclk);
        if (irq !== 1'b0)
            fail("irq high with only other sources enabled");
        write_register(REG_IRQ_ENABLE, 32'h1);
        repeat (3) @(negedge hclk);
        if (irq !== 1'b1)
            fail("irq low with FRAMING set and enabled");
        write_register(REG_IRQ_STATUS, 32'h0);
        repeat (10) @(negedge hclk);
        check_register(REG_IRQ_STATUS, 32'h1, "write of 0 to IRQ_STATUS");
        write_register(REG_IRQ_STATUS, 32'hE);
        repeat (10) @(negedge hclk);
        check_register(REG_IRQ_STATUS, 32'h1, "write of 1 to other bits");
        write_register(REG_IRQ_STATUS, 32'h1);
        polls = 0;
        do begin
            read_register(REG_IRQ_STATUS, data);
            polls++;
        end while (data[0] && polls < 20);
        if (data[3:0] !== 4'b0000)
            fail($sformatf("IRQ_STATUS %h after W1C", data[3:0]));
        repeat (3) @(negedge hclk);
        if (irq !== 1'b0)
            fail("irq high after W1C");
        write_register(REG_IRQ_ENABLE, 32'h0);

        // counters
        read_counter(REG_CNT_BEATS, data);
        if (data !== beats_since_reset)
            fail($sformatf("CNT_BEATS %0d, the bench sent %0d", data, beats_since_reset));
        check_register(REG_CNT_BEATS + 12'h4, 32'd1, "CNT_DROPPED");

        // core accesses while clk is in reset
        @(negedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b0;
        repeat (20) @(negedge hclk);
        read_register(REG_STATUS, status);
        if (status[STATUS_CORE_READY])
            fail("STATUS.CORE_READY high during the core reset");
        core_writes = '{REG_CTRL, REG_THRESHOLD, REG_MERGE_AGE, REG_COMMAND,
                        REG_ADAPTER0, REG_ADAPTER2, REG_SEED_DATA, REG_IRQ_STATUS};
        foreach (core_writes[index])
            check_error(1'b1, core_writes[index], 3'd2, "core reset");
        check_register(REG_THRESHOLD, config_memory[67], "ERROR write has no effect");
        check_register(REG_CTRL, config_memory[69], "ERROR write has no effect");
        check_register(REG_MERGE_AGE, config_memory[68], "ERROR write has no effect");
        check_okay_read(REG_ID, "core reset");
        check_okay_read(REG_THRESHOLD, "core reset");
        check_okay_read(REG_CNT_BEATS, "core reset");
        write_register(REG_IRQ_ENABLE, 32'h0);
        write_register(REG_SEED_INDEX, 32'h0);
        if (bc_ready !== 1'b0)
            fail("bc_ready high during the core reset");

        // wait states during the resend
        rst_n = 1'b1;
        beats_since_reset = 0;
        polls = 0;
        do begin
            read_register(REG_STATUS, status);
            polls++;
        end while (!status[STATUS_RESEND_BUSY] && polls < 200);
        if (!status[STATUS_RESEND_BUSY])
            fail("STATUS.RESEND_BUSY never seen after the core reset");
        ahb_write_raw(REG_THRESHOLD, config_memory[67], 3'd2, error, waits);
        $display("THRESHOLD write during the resend: %0d wait states", waits);
        if (error)
            fail("core write during the resend ended in ERROR");
        if (waits < 2)
            fail("core write during the resend saw no wait states");
        read_register(REG_STATUS, status);
        if (status[2:0] !== 3'b001)
            fail($sformatf("STATUS %h after the resend write", status[2:0]));
        read_counter(REG_CNT_BEATS, data);
        if (data !== 0)
            fail($sformatf("CNT_BEATS %0d after the core reset", data));
        check_register(REG_CNT_BEATS + 12'h4, 32'd0, "CNT_DROPPED after the core reset");
        check_register(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after the core reset");
        @(negedge clk);
    endtask

    // ======================================================================
    // Probe reads
    // ======================================================================

    task automatic setup_probe(input logic [63:0] data, input int index);
        threshold_low = data[44:40];
        threshold_high = data[36:32];
        probe_results = int'(data[31:16]);
        probe_beats = int'(data[15:0]);
        probe_line = index + 1;
        probe_distance = int'(script_memory[index + 1][87:64]);
        probe_record = script_memory[index + 1][63:0];
    endtask

    // ======================================================================
    // Core writes met by a reset
    // ======================================================================

    localparam int KINDS          = 9;
    localparam int KIND_SEED_DATA = 0;
    localparam int KIND_COMMAND   = 7;
    localparam int KIND_IRQ       = 8;
    localparam int OUTCOMES       = 10;
    localparam int OUTCOME_BASE   = 0;
    localparam int OUTCOME_OFF    = 2;
    localparam int OUTCOME_FABRIC = 8;

    localparam logic [63:0] ILL_FORMED_BEAT = {1'b1, 1'b0, 20'd16, 10'd1000, 32'd0};

    logic [31:0] alternative_value [7];
    logic [5:0]  test_bucket;
    int          outcome_candidates [OUTCOMES];
    int          outcome_passed [OUTCOMES];
    int          outcome_early [OUTCOMES];
    int          outcome_count [OUTCOMES];
    logic [63:0] outcome_records [OUTCOMES][2];
    int          write_probe_line;
    int          write_probe_beats;
    int          ageing_beats;
    logic [8:0]  kinds_mask;
    int          seed_phases;
    int          other_phases;
    int          first_offset;
    int          offset_margin;
    int          cycle_trials;
    string       trial_name;

    // The hook line gives the sweep, and the lines after it the alternative
    // values, the outcome of each state and the probe beats.
    task automatic parse_reset_block(input logic [63:0] data, inout int index);
        int line;
        logic [63:0] head;
        kinds_mask = data[8:0];
        seed_phases = int'(data[15:12]);
        other_phases = int'(data[19:16]);
        ageing_beats = int'(data[27:20]);
        write_probe_beats = int'(data[39:28]);
        first_offset = int'($signed(data[47:40]));
        offset_margin = int'(data[55:48]);
        cycle_trials = int'(data[63:56]);
        line = index + 1;
        for (int kind = 0; kind < 7; kind++) begin
            alternative_value[kind] = script_memory[line][31:0];
            test_bucket = script_memory[line][37:32];
            line++;
        end
        for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
            head = script_memory[line][63:0];
            line++;
            outcome_candidates[outcome] = int'(head[31:0]);
            outcome_passed[outcome] = int'(head[47:32]);
            outcome_count[outcome] = int'(head[55:48]);
            outcome_early[outcome] = int'(head[63:56]);
            for (int record = 0; record < outcome_count[outcome]; record++) begin
                outcome_records[outcome][record] = script_memory[line][63:0];
                line++;
            end
        end
        write_probe_line = line;
        index = line + write_probe_beats - 1;
    endtask

    function automatic logic [11:0] kind_address(input int kind);
        case (kind)
            0:       return REG_SEED_DATA;
            1:       return REG_CTRL;
            2:       return REG_THRESHOLD;
            3:       return REG_MERGE_AGE;
            4:       return REG_ADAPTER0;
            5:       return REG_ADAPTER1;
            6:       return REG_ADAPTER2;
            7:       return REG_COMMAND;
            default: return REG_IRQ_STATUS;
        endcase
    endfunction

    function automatic string kind_name(input int kind);
        string names [KINDS];
        names = '{"SEED_DATA", "CTRL", "THRESHOLD", "MERGE_AGE", "ADAPTER0", "ADAPTER1",
                  "ADAPTER2", "COMMAND.SNAPSHOT", "IRQ_STATUS clear"};
        return names[kind];
    endfunction

    // the value that the base configuration holds
    function automatic logic [31:0] kind_base(input int kind);
        case (kind)
            0:       return config_memory[test_bucket];
            1:       return config_memory[69];
            2:       return config_memory[67];
            3:       return config_memory[68];
            4:       return config_memory[64];
            5:       return config_memory[65];
            6:       return config_memory[66];
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] kind_value(input int kind);
        if (kind < 7)
            return alternative_value[kind];
        return (kind == KIND_COMMAND) ? 32'h2 : 32'h1;
    endfunction

    // Probe beats, then the results drained, then ill-formed beats that age
    // the open boundaries. Candidates, passing results and the records before
    // and after the flush must be those of one allowed outcome.
    task automatic reset_probe(input int outcome, input int other, output int took);
        logic [31:0] candidates_mark;
        logic [31:0] passed_mark;
        logic [31:0] results_mark_here;
        logic [31:0] candidates;
        logic [31:0] results;
        logic [31:0] passed;
        logic [31:0] beats;
        int seen_start;
        int polls;

        snapshot();
        read_register(REG_CNT_CANDIDATES, candidates_mark);
        read_register(REG_CNT_PASSED, passed_mark);
        read_register(REG_CNT_RESULTS, results_mark_here);
        for (int record = 0; record < outcome_count[outcome]; record++)
            expect_record(outcome_records[outcome][record]);
        seen_start = records_seen;
        @(negedge clk);
        for (int beat = 0; beat < write_probe_beats; beat++)
            send_beat(script_memory[write_probe_line + beat][63:0], 0);

        // every hit is a candidate well before this
        repeat (150) @(negedge clk);
        polls = 0;
        do begin
            if (polls > 0)
                repeat (40) @(negedge clk);
            snapshot();
            read_register(REG_CNT_CANDIDATES, candidates);
            read_register(REG_CNT_RESULTS, results);
            polls++;
        end while (results - results_mark_here != candidates - candidates_mark && polls < 100);
        if (polls >= 100)
            fatal($sformatf("%s: results stopped at %0d of %0d candidates", trial_name,
                            results - results_mark_here, candidates - candidates_mark));
        read_register(REG_CNT_PASSED, passed);
        candidates = candidates - candidates_mark;
        passed = passed - passed_mark;
        took = outcome;
        if (other >= 0 && candidates == outcome_candidates[other])
            took = other;
        if (candidates != outcome_candidates[took])
            fail($sformatf("%s: %0d candidates, the model gives %0d%s", trial_name, candidates,
                           outcome_candidates[outcome],
                           other >= 0 ? $sformatf(" or %0d", outcome_candidates[other]) : ""));
        if (passed != outcome_passed[took])
            fail($sformatf("%s: %0d passing results, the model gives %0d", trial_name, passed,
                           outcome_passed[took]));

        // boundaries age out before the flush only under the base MERGE_AGE
        if (outcome_candidates[took] != 0) begin
            for (int beat = 0; beat < ageing_beats; beat++)
                send_beat(ILL_FORMED_BEAT, 0);
            repeat (120) @(negedge clk);
            if (records_seen - seen_start != outcome_early[took])
                fail($sformatf("%s: %0d records before the flush, the model gives %0d",
                               trial_name, records_seen - seen_start, outcome_early[took]));
            flush();
        end
        wait_records(20000);
        read_counter(REG_CNT_BEATS, beats);
        if (beats !== beats_since_reset)
            fail($sformatf("%s: CNT_BEATS %0d, the bench sent %0d since the core reset",
                           trial_name, beats, beats_since_reset));
        write_register(REG_IRQ_STATUS, 32'h1);
    endtask

    // What the trial's write needs in place, and the interrupt flags then.
    task automatic prepare_kind(input int kind, output logic [31:0] flags,
                                output logic [31:0] snapshot_beats);
        int polls;
        snapshot_beats = 0;
        if (kind == KIND_SEED_DATA)
            write_register(REG_SEED_INDEX, {26'd0, test_bucket});
        if (kind == KIND_COMMAND) begin
            read_counter(REG_CNT_BEATS, snapshot_beats);
            for (int beat = 0; beat < 3; beat++)
                send_beat(ILL_FORMED_BEAT, 0);
        end
        if (kind == KIND_IRQ) begin
            send_beat(ILL_FORMED_BEAT, 0);
            write_register(REG_COMMAND, 32'h1);
            polls = 0;
            do begin
                read_register(REG_IRQ_STATUS, flags);
                polls++;
            end while (flags[2:0] != 3'b101 && polls < 50);
            if (flags[2:0] != 3'b101)
                fail($sformatf("%s: IRQ_STATUS %h before the clear", trial_name, flags[3:0]));
        end
        repeat (20) @(negedge hclk);
        read_register(REG_IRQ_STATUS, flags);
    endtask

    // Core cycles from the address phase to the end of an undisturbed write.
    task automatic write_span(input int kind, output int span);
        logic [31:0] unused;
        logic error;
        logic aborted;
        int waits;
        span = 0;
        if (kind == KIND_SEED_DATA)
            write_register(REG_SEED_INDEX, {26'd0, test_bucket});
        for (int trial = 0; trial < 4; trial++) begin
            ahb_lock();
            ahb_transfer(1'b1, kind_address(kind), 3'd2, kind < 7 ? kind_base(kind) : 32'h0,
                         unused, error, waits, aborted);
            ahb_unlock();
            if (error)
                fail($sformatf("undisturbed %s write ended in ERROR", kind_name(kind)));
            span = ($rtoi((waits + 1) * 2.0 * HCLK_HALF_NS / period_ns) + 1 > span)
                 ? $rtoi((waits + 1) * 2.0 * HCLK_HALF_NS / period_ns) + 1 : span;
            repeat (trial + 1) @(negedge clk);
        end
        if (kind == KIND_SEED_DATA)
            write_register(REG_SEED_INDEX, 32'h0);
    endtask

    task automatic restore_base(input int kind);
        if (kind == KIND_SEED_DATA) begin
            write_register(REG_SEED_INDEX, {26'd0, test_bucket});
            write_register(REG_SEED_DATA, kind_base(KIND_SEED_DATA));
            write_register(REG_SEED_INDEX, 32'h0);
        end else if (kind < 7) begin
            write_register(kind_address(kind), kind_base(kind));
        end
    endtask

    // The reset is asserted offset core cycles and a phase after the clk
    // edge of the write's address phase.
    task automatic core_write_trial(input int kind, input int offset, input real phase,
                                    output logic error);
        logic [31:0] value;
        logic [31:0] unused;
        logic [31:0] flags;
        logic [31:0] snapshot_count;
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] masks [7];
        logic aborted;
        int waits;
        int took;

        masks = '{32'h0FFF_FFFF, 32'h1, 32'h1F, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                  32'h03FF_FFFF};
        prepare_kind(kind, flags, snapshot_count);
        value = kind_value(kind);
        error = 1'b0;
        aborted = 1'b0;
        fork
            begin
                @(negedge hclk);
                ahb_lock();
                ahb_transfer(1'b1, kind_address(kind), 3'd2, value, unused, error, waits,
                             aborted);
                ahb_unlock();
            end
            begin
                @(negedge hclk);
                #(3.0 * HCLK_HALF_NS + (offset + phase) * period_ns);
                rst_n = 1'b0;
                #(RST_N_MINIMUM_NS);
                rst_n = 1'b1;
                beats_since_reset = 0;
            end
        join
        if (aborted || $isunknown(error))
            fail($sformatf("%s: no valid response", trial_name));
        wait_core_ready(trial_name);

        // hclk copies: the new value after OKAY, the old one after ERROR
        for (int config_kind = 1; config_kind < 7; config_kind++) begin
            expected = (config_kind == kind && !error) ? value & masks[config_kind]
                                                       : kind_base(config_kind);
            check_register(kind_address(config_kind), expected, trial_name);
        end
        check_register(REG_SEED_INDEX, kind == KIND_SEED_DATA ? {26'd0, test_bucket} : 32'h0,
                       trial_name);
        check_register(REG_IRQ_STATUS, 32'h0, trial_name);
        if (kind == KIND_COMMAND) begin
            read_register(REG_CNT_BEATS, data);
            expected = error ? snapshot_count : snapshot_count + 3;
            if (data !== expected && error)
                fail($sformatf("%s: the CNT_BEATS snapshot reads %0d after ERROR, expected %0d",
                               trial_name, data, expected));
            else if (data !== expected)
                fail($sformatf("%s: the CNT_BEATS snapshot reads %0d after OKAY, expected %0d",
                               trial_name, data, expected));
        end

        // core copies and the seed bucket through their function
        reset_probe((!error && kind < 7) ? kind + 1 : OUTCOME_BASE, -1, took);
        if (!error)
            restore_base(kind);
    endtask

    task automatic write_core_sweep();
        int span;
        int phases;
        int okay_count;
        int error_count;
        int trials;
        real phase;
        logic error;
        write_register(REG_SEED_INDEX, 32'h0);
        for (int kind = 0; kind < KINDS; kind++) begin
            if (!kinds_mask[kind])
                continue;
            write_span(kind, span);
            phases = (kind == KIND_SEED_DATA) ? seed_phases : other_phases;
            okay_count = 0;
            error_count = 0;
            trials = 0;
            for (int offset = first_offset; offset <= span + offset_margin; offset++) begin
                for (int step = 0; step < phases; step++) begin
                    phase = (step + 0.5) / phases;
                    trial_name = $sformatf("%s, rst_n at %0.2f cycles", kind_name(kind),
                                           offset + phase);
                    core_write_trial(kind, offset, phase, error);
                    if (error) begin
                        $display("%s: ERROR", trial_name);
                        error_count++;
                    end else begin
                        $display("%s: OKAY", trial_name);
                        okay_count++;
                    end
                    trials++;
                end
            end
            $display("%s against rst_n: %0d trials from %0d to %0d cycles, %0d OKAY, %0d ERROR",
                     kind_name(kind), trials, first_offset, span + offset_margin, okay_count,
                     error_count);
            if (okay_count == 0 || error_count == 0)
                fail($sformatf("the %s sweep did not reach both outcomes", kind_name(kind)));
        end
    endtask

    // ======================================================================
    // Back-to-back core writes met by a core reset
    // ======================================================================

    // Waits out one data phase, with the two-cycle form of an ERROR checked.
    task automatic ahb_data_phase(input logic [11:0] address, output logic error,
                                  output int waits, inout int guard);
        logic ready;
        logic previous_error;
        error = 1'b0;
        waits = 0;
        previous_error = 1'b0;
        do begin
            #(SETTLE_NS);
            ready = hreadyout;
            if (ready === 1'b1)
                error = hresp;
            else begin
                previous_error = hresp;
                waits++;
            end
            @(negedge hclk);
            guard++;
        end while (ready !== 1'b1 && guard < 4000);
        if (guard >= 4000)
            fatal($sformatf("AHB write to %03h never completed", address));
        if (error && (waits == 0 || !previous_error))
            fail($sformatf("AHB error response to %03h is not two cycles", address));
    endtask

    // The second address phase is held on the bus through the first write's
    // wait states, so it is taken in the first write's last data cycle, the
    // earliest cycle that AHB-Lite allows.
    task automatic ahb_write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                                  input logic [11:0] second_address,
                                  input logic [31:0] second_data, output logic first_error,
                                  output logic second_error, output int second_waits);
        logic ready;
        int   first_waits;
        int   guard;
        ahb_lock();
        @(negedge hclk);
        hsel = 1'b1;
        haddr = first_address;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize = 3'd2;
        guard = 0;
        do begin
            #(SETTLE_NS);
            ready = hreadyout;
            @(negedge hclk);
            guard++;
        end while (ready !== 1'b1 && guard < 4000);

        haddr = second_address;
        hwdata = first_data;
        ahb_data_phase(first_address, first_error, first_waits, guard);

        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = second_data;
        ahb_data_phase(second_address, second_error, second_waits, guard);
        ahb_unlock();
    endtask

    // Core cycles from the second write's address phase to its end.
    task automatic pair_span(output int span);
        logic first_error;
        logic second_error;
        int   waits;
        int   cycles;
        span = 0;
        write_register(REG_SEED_INDEX, {26'd0, test_bucket});
        for (int trial = 0; trial < 4; trial++) begin
            ahb_write_pair(REG_SEED_DATA, kind_value(KIND_SEED_DATA), REG_SEED_DATA,
                           kind_base(KIND_SEED_DATA), first_error, second_error, waits);
            if (first_error || second_error)
                fail("undisturbed SEED_DATA pair ended in ERROR");
            cycles = $rtoi((waits + 1) * 2.0 * HCLK_HALF_NS / period_ns) + 1;
            if (cycles > span)
                span = cycles;
            repeat (trial + 1) @(negedge clk);
        end
        write_register(REG_SEED_INDEX, 32'h0);
    endtask

    // The first write takes the new entry to the bucket and the second the
    // old one back. The reset is asserted offset core cycles and a phase
    // after the clk edge of the second address phase, one hclk cycle after
    // hreadyout rises to end the first write's wait states.
    task automatic pair_write_trial(input int offset, input real phase,
                                    output logic first_error, output logic second_error);
        logic [31:0] flags;
        logic [31:0] unused;
        int waits;
        int outcome;
        int took;

        prepare_kind(KIND_SEED_DATA, flags, unused);
        first_error = 1'b0;
        second_error = 1'b0;
        fork
            begin
                @(negedge hclk);
                ahb_write_pair(REG_SEED_DATA, kind_value(KIND_SEED_DATA), REG_SEED_DATA,
                               kind_base(KIND_SEED_DATA), first_error, second_error, waits);
            end
            begin
                @(negedge hclk);
                @(negedge hreadyout);
                @(posedge hreadyout);
                #(2.0 * HCLK_HALF_NS + (offset + phase) * period_ns);
                rst_n = 1'b0;
                #(RST_N_MINIMUM_NS);
                rst_n = 1'b1;
                beats_since_reset = 0;
            end
        join
        if ($isunknown({first_error, second_error}))
            fail($sformatf("%s: no valid response", trial_name));
        wait_core_ready(trial_name);

        // no hclk copy changes, and SEED_INDEX stays on the bucket
        for (int config_kind = 1; config_kind < 7; config_kind++)
            check_register(kind_address(config_kind), kind_base(config_kind), trial_name);
        check_register(REG_SEED_INDEX, {26'd0, test_bucket}, trial_name);
        check_register(REG_IRQ_STATUS, 32'h0, trial_name);

        // the new entry stays only after OKAY and then ERROR
        outcome = (!first_error && second_error) ? KIND_SEED_DATA + 1 : OUTCOME_BASE;
        reset_probe(outcome, -1, took);
        restore_base(KIND_SEED_DATA);
    endtask

    function automatic string response_name(input logic error);
        return error ? "ERROR" : "OKAY";
    endfunction

    task automatic write_pair_sweep();
        int  span;
        int  okay_count;
        int  error_count;
        int  first_errors;
        int  trials;
        real phase;
        logic first_error;
        logic second_error;
        pair_span(span);
        okay_count = 0;
        error_count = 0;
        first_errors = 0;
        trials = 0;
        for (int offset = first_offset; offset <= span + offset_margin; offset++) begin
            for (int step = 0; step < seed_phases; step++) begin
                phase = (step + 0.5) / seed_phases;
                trial_name = $sformatf("SEED_DATA pair, rst_n at %0.2f cycles", offset + phase);
                pair_write_trial(offset, phase, first_error, second_error);
                $display("%s: %s, %s", trial_name, response_name(first_error),
                         response_name(second_error));
                first_errors += first_error;
                error_count += second_error;
                okay_count += !second_error;
                trials++;
            end
        end
        $display("SEED_DATA pair against rst_n: %0d trials from %0d to %0d cycles, second write %0d OKAY, %0d ERROR, first write %0d ERROR",
                 trials, first_offset, span + offset_margin, okay_count, error_count,
                 first_errors);
        if (okay_count == 0 || error_count == 0)
            fail("the SEED_DATA pair sweep did not reach both outcomes of the second write");
    endtask

    // ======================================================================
    // Core writes met by a fabric reset
    // ======================================================================

    // hresetn falls offset hclk cycles after the write's address phase.
    task automatic fabric_write_trial(input int kind, input int offset, output logic completed,
                                      output logic acted);
        logic [31:0] value;
        logic [31:0] unused;
        logic [31:0] flags;
        logic [31:0] snapshot_count;
        logic [31:0] data;
        logic error;
        logic aborted;
        int waits;
        int took;

        prepare_kind(kind, flags, snapshot_count);
        value = kind_value(kind);
        error = 1'b0;
        aborted = 1'b0;
        fork
            begin
                @(negedge hclk);
                ahb_lock();
                ahb_transfer(1'b1, kind_address(kind), 3'd2, value, unused, error, waits,
                             aborted);
                hsel = 1'b0;
                htrans = 2'b00;
                ahb_unlock();
            end
            begin
                @(negedge hclk);
                repeat (offset + 1) @(negedge hclk);
                hresetn = 1'b0;
                repeat (HRESETN_MINIMUM) @(negedge hclk);
                hresetn = 1'b1;
            end
        join
        completed = !aborted;
        if (!aborted && error !== 1'b0)
            fail($sformatf("%s: ERROR before the fabric reset, with the core running", trial_name));
        wait_core_ready(trial_name);

        // hclk copies, SEED_INDEX and the snapshots at their reset values
        check_register(REG_CTRL, 32'd0, trial_name);
        check_register(REG_THRESHOLD, 32'd9, trial_name);
        check_register(REG_MERGE_AGE, MERGE_AGE_DEFAULT, trial_name);
        check_register(REG_ADAPTER0, 32'd0, trial_name);
        check_register(REG_ADAPTER1, 32'd0, trial_name);
        check_register(REG_ADAPTER2, 32'd0, trial_name);
        check_register(REG_IRQ_ENABLE, 32'd0, trial_name);
        check_register(REG_SEED_INDEX, 32'd0, trial_name);
        check_register(REG_CNT_BEATS, 32'd0, {trial_name, ", snapshot before any COMMAND.SNAPSHOT"});

        // the core keeps its interrupt flags, but for the one being cleared
        read_register(REG_IRQ_STATUS, data);
        if (kind == KIND_IRQ ? (data[3:1] !== flags[3:1]) : (data !== flags))
            fail($sformatf("%s: IRQ_STATUS %h after the fabric reset, %h before", trial_name,
                           data[3:0], flags[3:0]));
        write_register(REG_IRQ_STATUS, 32'hF);

        // core copies: ENABLE at 0, then the defaults with the adapter and CTRL written
        reset_probe(OUTCOME_OFF, -1, took);
        write_register(REG_ADAPTER0, config_memory[64]);
        write_register(REG_ADAPTER1, config_memory[65]);
        write_register(REG_ADAPTER2, config_memory[66]);
        write_register(REG_CTRL, config_memory[69]);
        reset_probe(OUTCOME_FABRIC, kind == KIND_SEED_DATA ? OUTCOME_FABRIC + 1 : -1, took);
        acted = (took == OUTCOME_FABRIC + 1);

        // back to the base configuration
        write_register(REG_THRESHOLD, config_memory[67]);
        write_register(REG_MERGE_AGE, config_memory[68]);
        if (kind == KIND_SEED_DATA)
            restore_base(kind);
    endtask

    task automatic write_fabric_sweep();
        int span;
        int hclk_span;
        int completed_count;
        int acted_count;
        int trials;
        logic completed;
        logic acted;
        string outcome_text;
        write_register(REG_SEED_INDEX, 32'h0);
        for (int kind = 0; kind < KINDS; kind++) begin
            if (!kinds_mask[kind])
                continue;
            write_span(kind, span);
            hclk_span = $rtoi(span * period_ns / (2.0 * HCLK_HALF_NS)) + 1;
            completed_count = 0;
            acted_count = 0;
            trials = 0;
            for (int offset = first_offset; offset <= hclk_span + offset_margin; offset++) begin
                trial_name = $sformatf("%s, hresetn at %0d hclk cycles", kind_name(kind), offset);
                fabric_write_trial(kind, offset, completed, acted);
                outcome_text = "cut off";
                if (completed)
                    outcome_text = "completed";
                if (kind == KIND_SEED_DATA && acted)
                    outcome_text = {outcome_text, ", entry written"};
                else if (kind == KIND_SEED_DATA)
                    outcome_text = {outcome_text, ", entry unchanged"};
                $display("%s: %s", trial_name, outcome_text);
                completed_count += completed;
                acted_count += acted;
                trials++;
            end
            $display("%s against hresetn: %0d trials from %0d to %0d hclk cycles, %0d completed, %0d cut off%s",
                     kind_name(kind), trials, first_offset, hclk_span + offset_margin,
                     completed_count, trials - completed_count,
                     kind == KIND_SEED_DATA ? $sformatf(", %0d wrote the entry", acted_count) : "");
            if (completed_count == 0 || completed_count == trials)
                fail($sformatf("the %s sweep against hresetn did not reach both ends", kind_name(kind)));
        end
    endtask

    // ======================================================================
    // Reset entry and release cycles
    // ======================================================================

`ifdef ASF_RESET_NETS
`ifndef ASF_PARTITION_RESET
`define ASF_PARTITION_RESET rst_n
`endif
    // The partitions' reset nets are reached by name, so this stays out of
    // the sign-off bench, which runs on netlists too. A partition that
    // registers its reset once more names that register here.
    logic reset_nets_armed = 1'b0;
    int   reset_net_faults = 0;
    wire [4:0] partition_reset = {dut.u_verify.`ASF_PARTITION_RESET,
                                  dut.u_lane3.`ASF_PARTITION_RESET,
                                  dut.u_lane2.`ASF_PARTITION_RESET,
                                  dut.u_lane1.`ASF_PARTITION_RESET,
                                  dut.u_lane0.`ASF_PARTITION_RESET};

    always @(negedge clk) begin
        if (reset_nets_armed) begin
            assert (partition_reset === {5{dut.core_rst_n}})
            else begin
                reset_net_faults++;
                if (reset_net_faults <= 6)
                    fail($sformatf("partition resets %b (verify, lanes 3 to 0), the top's %b",
                                   partition_reset, dut.core_rst_n));
                else
                    errors++;
            end
        end
    end

    // rising clk edges until the top's reset net takes the level
    task automatic top_reset_edges(input logic level, output int edges);
        edges = 0;
        do begin
            @(posedge clk);
            edges++;
            #(SETTLE_NS);
        end while (dut.core_rst_n !== level && edges < 12);
    endtask
`endif

    // rst_n falls at a phase that moves across the clk cycle. The reset nets
    // of the partitions and the top fall at the third rising edge, the
    // synchronous resets act at the fourth, so bc_ready is low from there
    // on. The start of the reset takes one hclk flop more than a write's
    // acknowledge, so STATUS.CORE_READY falls three hclk edges after the
    // third clk edge.
    task automatic reset_cycle_sweep();
        realtime fall_time;
        real     fall_phase;
        realtime clk_edges [7];
        realtime hclk_edges [3];
        realtime expected;
        realtime seen;
        logic [6:1] ready_after;
        int low_edge;
        int skipped;
        int edges_in;
        int edges_out;
        int took;
        longint released;
        longint ready_cycle;
`ifdef ASF_RESET_NETS
        reset_nets_armed = 1'b1;
`endif
        skipped = 0;
        for (int trial = 0; trial < cycle_trials; trial++) begin
            ahb_lock();
            @(negedge clk);
            bc_valid = 1'b1;
            bc_data = {1'b1, 1'b0, 20'd0, 10'd1023, noise};
            #(period_ns * (0.04 + 0.92 * (((trial * 5) % cycle_trials) + 0.5) / cycle_trials));
            rst_n = 1'b0;
            fall_time = $realtime;
            fall_phase = period_ns * (0.04 + 0.92 * (((trial * 5) % cycle_trials) + 0.5) / cycle_trials);
            seen = 0.0;
            edges_in = 0;
            fork
                begin
                    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
                        @(posedge clk);
                        clk_edges[edge_index] = $realtime;
                        #(SETTLE_NS);
                        ready_after[edge_index] = bc_ready;
                    end
                end
                begin
                    @(posedge clk);
                    @(posedge clk);
                    @(posedge clk);
                    for (int edge_index = 0; edge_index < 3; edge_index++) begin
                        @(posedge hclk);
                        hclk_edges[edge_index] = $realtime;
                    end
                end
                begin
                    @(negedge hclk);
                    hsel = 1'b1;
                    haddr = REG_STATUS;
                    htrans = 2'b10;
                    hwrite = 1'b0;
                    hsize = 3'd2;
                    for (int cycle_index = 0; cycle_index < 20 && seen == 0.0; cycle_index++) begin
                        @(negedge hclk);
                        #(SETTLE_NS);
                        if (hreadyout === 1'b1 && hrdata[STATUS_CORE_READY] === 1'b0)
                            seen = $realtime - SETTLE_NS;
                    end
                    hsel = 1'b0;
                    htrans = 2'b00;
                    @(negedge hclk);
                end
`ifdef ASF_RESET_NETS
                top_reset_edges(1'b0, edges_in);
`endif
            join
            ahb_unlock();
            bc_valid = 1'b0;

            low_edge = 0;
            for (int edge_index = 6; edge_index >= 1; edge_index--)
                if (ready_after[edge_index] === 1'b0)
                    low_edge = edge_index;
                else
                    break;
            if (ready_after[6:4] !== 3'b000)
                fail($sformatf("reset entry %0d: bc_ready after clk edges 1 to 6 is %b, low from edge 4 expected",
                               trial, {ready_after[1], ready_after[2], ready_after[3],
                                       ready_after[4], ready_after[5], ready_after[6]}));
            expected = hclk_edges[2] + HCLK_HALF_NS;
            if (hclk_edges[0] - clk_edges[3] < 0.05
                    || clk_edges[3] - (hclk_edges[0] - 2.0 * HCLK_HALF_NS) < 0.05)
                skipped++;
            else if (seen < expected - 0.01 || seen > expected + 0.01)
                fail($sformatf("reset entry %0d: CORE_READY seen low at %0.3f ns, expected %0.3f ns (rst_n fell at %0.3f ns)",
                               trial, seen, expected, fall_time));
`ifdef ASF_RESET_NETS
            if (edges_in != 3)
                fail($sformatf("reset entry %0d: the top's reset net fell at clk edge %0d after rst_n, expected 3",
                               trial, edges_in));
`endif

            // release at a phase of its own
            while ($realtime - fall_time < RST_N_MINIMUM_NS + 0.173 * trial)
                @(negedge clk);
            #(period_ns * (0.04 + 0.92 * (((trial * 7) % cycle_trials) + 0.5) / cycle_trials));
            rst_n = 1'b1;
            released = cycle;
            beats_since_reset = 0;
            edges_out = 0;
            ready_cycle = 0;
            fork
                begin
                    while (bc_ready !== 1'b1)
                        @(negedge clk);
                    ready_cycle = cycle;
                end
`ifdef ASF_RESET_NETS
                top_reset_edges(1'b1, edges_out);
`endif
                wait_core_ready("reset cycle");
            join
`ifdef ASF_RESET_NETS
            if (edges_out != 5)
                fail($sformatf("reset release %0d: the top's reset net rose at clk edge %0d after rst_n, expected 5",
                               trial, edges_out));
`endif
            $display("reset %0d: rst_n fell %0.3f ns after a falling clk edge, bc_ready low after clk edge %0d, CORE_READY low at %0.3f ns; bc_ready high %0d cycles after the release",
                     trial, fall_phase,
                     low_edge, seen - fall_time, ready_cycle - released);
            if (ready_cycle - released < 6)
                fail($sformatf("reset release %0d: bc_ready high %0d cycles after rst_n", trial,
                               ready_cycle - released));

            // the first records after the reset
            trial_name = $sformatf("first records after reset %0d", trial);
            reset_probe(OUTCOME_BASE, -1, took);
        end
        $display("reset entry sweep: %0d resets, %0d skipped for CORE_READY timing", cycle_trials,
                 skipped);
        release_sweep(cycle_trials);
`ifdef ASF_RESET_NETS
        $display("partition and top reset nets differed in %0d clk cycles", reset_net_faults);
`endif
    endtask

    // ======================================================================
    // Reads cut by resets, and the longest read
    // ======================================================================

    // The beat is taken at the rising clk edge before rst_n falls, so it is
    // lost with the reset. The rest of its read follows in the script.
    task automatic cut_read_reset(input logic [63:0] word);
        @(negedge clk);
        send_beat(word, 0);
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        beats_since_reset = 0;
        $display("rst_n low for 50 ns from half a cycle after beat %0d of well %0d was taken",
                 word[61:42] / 16, word[41:32]);
        wait_core_ready("cut read");
    endtask

    // hresetn falls at an hclk edge and is held for hclk_cycles. The count
    // beats after the hook line are sent back to back from three hclk
    // cycles after the fall, and must meet both the reset and the resend.
    task automatic fabric_reset_scan(input int hclk_cycles, input int count,
                                     inout int index);
        logic [31:0] status;
        logic error;
        logic aborted;
        logic released;
        logic resend_seen;
        logic resend_done;
        int waits;
        int polls;
        int during_reset;
        int during_resend;
        int after_resend;

        released = 1'b0;
        resend_seen = 1'b0;
        resend_done = 1'b0;
        during_reset = 0;
        during_resend = 0;
        after_resend = 0;
        fork
            begin
                ahb_lock();
                @(negedge hclk);
                hresetn = 1'b0;
                repeat (hclk_cycles) @(negedge hclk);
                hresetn = 1'b1;
                released = 1'b1;
                polls = 0;
                do begin
                    ahb_transfer(1'b0, REG_STATUS, 3'd2, '0, status, error, waits, aborted);
                    resend_seen |= status[STATUS_RESEND_BUSY];
                    polls++;
                end while ((!resend_seen || status[STATUS_RESEND_BUSY] || !status[STATUS_CORE_READY])
                           && polls < 400);
                resend_done = 1'b1;
                ahb_unlock();
                if (!resend_seen)
                    fail("STATUS.RESEND_BUSY never seen after hresetn");
                else if (polls >= 400)
                    fatal("the resend after hresetn never ended");
            end
            begin
                wait (hresetn === 1'b0);
                repeat (3) @(negedge hclk);
                for (int beat = 0; beat < count; beat++) begin
                    send_beat(script_memory[index + 1 + beat][63:0], 0);
                    if (!released)
                        during_reset++;
                    else if (!resend_done)
                        during_resend++;
                    else
                        after_resend++;
                end
            end
        join
        index = index + count;
        $display("fabric reset of %0d hclk cycles: %0d beats taken during it, %0d during the resend, %0d after",
                 hclk_cycles, during_reset, during_resend, after_resend);
        if (during_reset == 0 || during_resend == 0)
            fail("the beats did not meet both the fabric reset and the resend");
        check_register(REG_CTRL, 32'd0, "after hresetn");
        check_register(REG_THRESHOLD, 32'd9, "after hresetn");
        check_register(REG_ADAPTER0, 32'd0, "after hresetn");
    endtask

    // Beats 0 to count - 1 of one read, each holding the bases of the first
    task automatic fill_beats(input logic [63:0] word, input int count);
        logic [63:0] beat_word;
        for (int beat = 0; beat < count; beat++) begin
            beat_word = word;
            beat_word[63] = (beat == 0);
            beat_word[61:42] = 20'(16 * beat);
            send_beat(beat_word, 0);
        end
    endtask

    // ======================================================================
    // SEED_DATA write against a skewed reset entry
    // ======================================================================

`ifdef ASF_RESET_SKEW
`ifndef ASF_LANE0_RESET_SAMPLE
`define ASF_LANE0_RESET_SAMPLE dut.u_reset.assert_stage1
`endif
    // The register that first samples the reset assertion on lane 0's path
    // is forced low one clk edge before it would sample it. The force
    // reaches into the hierarchy, so this stays out of the sign-off bench.
    function automatic logic [27:0] seed_copy(input int lane, input int copy,
                                              input logic [5:0] index);
        case (4 * lane + copy)
            0:  return dut.u_lane0.u_seed0.u_macro.memory[index];
            1:  return dut.u_lane0.u_seed1.u_macro.memory[index];
            2:  return dut.u_lane0.u_seed2.u_macro.memory[index];
            3:  return dut.u_lane0.u_seed3.u_macro.memory[index];
            4:  return dut.u_lane1.u_seed0.u_macro.memory[index];
            5:  return dut.u_lane1.u_seed1.u_macro.memory[index];
            6:  return dut.u_lane1.u_seed2.u_macro.memory[index];
            7:  return dut.u_lane1.u_seed3.u_macro.memory[index];
            8:  return dut.u_lane2.u_seed0.u_macro.memory[index];
            9:  return dut.u_lane2.u_seed1.u_macro.memory[index];
            10: return dut.u_lane2.u_seed2.u_macro.memory[index];
            11: return dut.u_lane2.u_seed3.u_macro.memory[index];
            12: return dut.u_lane3.u_seed0.u_macro.memory[index];
            13: return dut.u_lane3.u_seed1.u_macro.memory[index];
            14: return dut.u_lane3.u_seed2.u_macro.memory[index];
            default: return dut.u_lane3.u_seed3.u_macro.memory[index];
        endcase
    endfunction

    // Copies of one bucket that differ from the entry, one bit a lane
    function automatic logic [3:0] seed_lanes_missing(input logic [5:0] index,
                                                      input logic [27:0] entry);
        logic [3:0] missing;
        missing = 4'b0000;
        for (int lane = 0; lane < 4; lane++)
            for (int copy = 0; copy < 4; copy++)
                if (seed_copy(lane, copy, index) !== entry)
                    missing[lane] = 1'b1;
        return missing;
    endfunction

    task automatic skew_seed_trial(input int offset, input logic [5:0] index,
                                   input logic [27:0] old_entry, input logic [27:0] new_entry,
                                   output logic error);
        logic [31:0] unused;
        logic [3:0] missing;
        logic aborted;
        int waits;
        write_register(REG_SEED_INDEX, {26'd0, index});
        write_register(REG_SEED_DATA, {4'd0, old_entry});
        missing = seed_lanes_missing(index, old_entry);
        if (missing != 4'b0000)
            fail($sformatf("SEED_DATA %07h without a reset is missing in lanes 3 to 0 %b", old_entry,
                           missing));
        error = 1'b0;
        fork
            begin
                @(negedge hclk);
                ahb_lock();
                ahb_transfer(1'b1, REG_SEED_DATA, 3'd2, {4'd0, new_entry}, unused, error, waits,
                             aborted);
                ahb_unlock();
            end
            begin
                @(negedge hclk);
                #(3.0 * HCLK_HALF_NS + offset * period_ns);
                @(posedge clk);
                #(SETTLE_NS);
                force `ASF_LANE0_RESET_SAMPLE = 1'b0;
                #(0.5 * period_ns);
                rst_n = 1'b0;
                @(posedge clk);
                #(SETTLE_NS);
                release `ASF_LANE0_RESET_SAMPLE;
                #(RST_N_MINIMUM_NS);
                rst_n = 1'b1;
                beats_since_reset = 0;
            end
        join
        wait_core_ready("skewed reset");
        missing = seed_lanes_missing(index, error ? old_entry : new_entry);
        $display("SEED_DATA %07h, rst_n %0d cycles after the address phase: %s, lanes 3 to 0 %b hold %s",
                 new_entry, offset, error ? "ERROR" : "OKAY", ~missing,
                 error ? "the old entry" : "the new entry");
        if (missing != 4'b0000 && !error)
            fail($sformatf("SEED_DATA %07h ended OKAY, lanes 3 to 0 %b kept another entry", new_entry,
                           missing));
        else if (missing != 4'b0000)
            fail($sformatf("SEED_DATA %07h ended in ERROR, lanes 3 to 0 %b took it", new_entry,
                           missing));
    endtask

    task automatic skew_seed_sweep(input logic [5:0] index, input logic [27:0] old_entry,
                                   input logic [27:0] new_entry);
        int span;
        int okay_count;
        int error_count;
        logic error;
        test_bucket = index;
        write_span(KIND_SEED_DATA, span);
        okay_count = 0;
        error_count = 0;
        for (int offset = -3; offset <= span + 2; offset++) begin
            skew_seed_trial(offset, index, old_entry, new_entry, error);
            if (error)
                error_count++;
            else
                okay_count++;
        end
        $display("SEED_DATA against a skewed rst_n: %0d OKAY, %0d ERROR", okay_count,
                 error_count);
        if (okay_count == 0 || error_count == 0)
            fail("the skewed SEED_DATA sweep did not reach both outcomes");
    endtask
`else
    task automatic skew_seed_sweep(input logic [5:0] index, input logic [27:0] old_entry,
                                   input logic [27:0] new_entry);
        fail("run reset_skew_seed needs the bench built with ASF_RESET_SKEW");
    endtask
`endif

    // ======================================================================
    // Main
    // ======================================================================

    task automatic hook(input int number, input logic [63:0] data, inout int index);
        case (number)
            HOOK_RESET_CORE:
                reset_core_in_traffic(data[4:0]);
            HOOK_RESET_FABRIC: begin
                fabric_hook_busy = 1'b1;
                fork reset_fabric_in_traffic(); join_none
            end
            HOOK_RECONFIGURE: begin
                while (fabric_hook_busy)
                    @(negedge clk);
                load_registers();
            end
            HOOK_SEED_WRITER:
                if (data[31:0] != 0) begin
                    seed_writer_on = 1'b1;
                    fork seed_writer(int'(data[31:0])); join_none
                    @(negedge clk);
                end else begin
                    seed_writer_on = 1'b0;
                    while (seed_writer_busy)
                        @(negedge clk);
                    $display("%0d seed writes during traffic", seed_writes);
                end
            HOOK_SATURATE: begin
                rate_busy = 1'b1;
                fork
                    begin
                        verify_rate(int'(data[63:32]), int'(data[31:0]));
                        rate_busy = 1'b0;
                    end
                join_none
            end
            HOOK_IRQ:
                check_irq(data[3:0]);
            HOOK_SWEEP_CORE: begin
                setup_probe(data, index);
                sweep_core();
                index = index + 1 + probe_beats;
            end
            HOOK_SWEEP_FABRIC: begin
                setup_probe(data, index);
                sweep_fabric();
                index = index + 1 + probe_beats;
            end
            HOOK_BOTH_RESETS: begin
                setup_probe(data, index);
                both_resets();
                index = index + 1 + probe_beats;
            end
            HOOK_REGISTERS:
                register_checks();
            HOOK_RELEASE:
                release_sweep(int'(data[31:0]));
            HOOK_WRITE_CORE_RESET: begin
                parse_reset_block(data, index);
                write_core_sweep();
            end
            HOOK_WRITE_FABRIC_RESET: begin
                parse_reset_block(data, index);
                write_fabric_sweep();
            end
            HOOK_RESET_CYCLE: begin
                parse_reset_block(data, index);
                reset_cycle_sweep();
            end
            HOOK_WRITE_PAIR_RESET: begin
                parse_reset_block(data, index);
                write_pair_sweep();
            end
            HOOK_CUT_READ:
                cut_read_reset(data);
            HOOK_FABRIC_SCAN:
                fabric_reset_scan(int'(data[7:0]), int'(data[23:8]), index);
            HOOK_SKEW_SEED:
                skew_seed_sweep(data[61:56], data[55:28], data[27:0]);
            default:
                fail($sformatf("unknown hook %0d", number));
        endcase
    endtask

    // Bench state as at time 0, with the case's vectors loaded
    task automatic start_scenario(input string name);
        string cases;
        string folder;
        test_name = name;
        cycle = 0;
        checks_armed = 1'b0;
        outstanding = 0;
        records_seen = 0;
        records_discarded = 0;
        either_records = 0;
        alternative_records = 0;
        beats_since_reset = 0;
        beats_total = 0;
        beat_end_time = -1.0;
        results_mark = 0;
        noise = 32'h1D87_2B41;
        rec_lfsr = 32'h0BAD_5EED;
        rec_ready_mode = 0;
        rec_ready_hold = 0;
        seed_priority_valid = 1'b0;
        seed_priority_index = 6'd0;
        seed_writer_on = 1'b0;
        seed_writer_busy = 1'b0;
        seed_writes = 0;
        seed_async.delete();
        seed_async_busy = 1'b0;
        fabric_hook_busy = 1'b0;
        rate_busy = 1'b0;
        ahb_busy = 1'b0;
        engines = 0;
        measure_cycle = 0;
        measure_held = 0;
        held_cycles = 0;
        measure_beats = 0;
        trial_name = "";
        for (int well = 0; well < 1024; well++) begin
            expected[well].delete();
            alternative[well].delete();
        end
`ifdef ASF_RESET_NETS
        reset_nets_armed = 1'b0;
        reset_net_faults = 0;
`endif

        rst_n = 1'b0;
        hresetn = 1'b0;
        bc_valid = 1'b0;
        bc_data = '0;
        rec_ready = 1'b1;
        hsel = 1'b0;
        haddr = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;

        arm_watchdog();
        // case folder, tests/cases unless +cases names another
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        folder = {cases, "/", test_name, "/"};
        for (int index = 0; index < SCRIPT_DEPTH; index++)
            script_memory[index] = {8'hFF, 88'd0};
        for (int index = 0; index < RECORD_DEPTH; index++)
            record_memory[index] = {16'hFFFF, 64'd0};
        for (int index = 0; index < CONFIG_WORDS; index++)
            config_memory[index] = 'x;
        for (int index = 0; index < COUNTER_CHECKS * 11; index++)
            counter_memory[index] = 'x;
        $readmemh({folder, "script.hex"}, script_memory);
        $readmemh({folder, "records.hex"}, record_memory);
        $readmemh({folder, "config.hex"}, config_memory);
        $readmemh({folder, "counters.hex"}, counter_memory);
        if (script_memory[0][95:88] == 8'hFF || $isunknown(config_memory[69])) begin
            fail({"no vectors for run ", test_name, " in ", folder});
            $display("BENCH FAIL");
            $finish;
        end
        $display("run %s, clk period %0.3f ns", test_name, period_ns);
    endtask

    task automatic run_scenario();
        // both resets together, at their minimum lengths for reset_both
        if (test_name == "reset_both")
            apply_resets(RST_N_MINIMUM_NS, HRESETN_MINIMUM);
        else
            apply_resets(100.0, 24);
        if (test_name == "registers")
            register_reset_values();
        else begin
            logic [31:0] id;
            read_register(REG_ID, id);
            engines = id[7:0];
        end
        load_seed_table();
        load_registers();
        load_phase(0);
        @(negedge clk);

        begin
            logic [95:0] line;
            int index;
            index = 0;
            forever begin
                line = script_memory[index];
                if ($isunknown(line) || line[95:88] == 8'hFF) begin
                    fail($sformatf("script line %0d unreadable", index));
                    break;
                end
                if (line[95:88] == OP_END)
                    break;
                if (line[95:88] == OP_HOOK)
                    hook(int'(line[87:64]), line[63:0], index);
                else
                    step(line, index);
                index++;
            end
        end

        // end of scenario
        repeat (200) @(negedge clk);
        if (outstanding != 0)
            fail($sformatf("%0d expected records never arrived", outstanding));
        $display("%0d records checked, %0d beats sent, %0d cycles", records_seen,
                 beats_total, cycle);
        if (either_records > 0)
            $display("%0d records could take either of two values, %0d took the second",
                     either_records, alternative_records);
    endtask

    // Work left running in the background ends before the clocks stop.
    task automatic settle_scenario();
        seed_writer_on = 1'b0;
        while (seed_writer_busy || seed_async_busy || fabric_hook_busy || rate_busy || ahb_busy)
            @(negedge clk);
    endtask

    // +test takes one case or a list (+test=merge,merge_wrap), run in order
    // in one simulation, each from time 0 of its own as when run alone. The
    // slice keeps its memories and the registers that have no reset from
    // the scenario before, as it would across a reset in service.
    initial begin
        string list;
        string names [$];
        int    first;
        int    number;
        errors = 0;
        if (!$value$plusargs("test=%s", list))
            list = "workload";
        first = 0;
        for (int position = 0; position <= list.len(); position++)
            if (position == list.len() || list[position] == ",") begin
                names.push_back(list.substr(first, position - 1));
                first = position + 1;
            end

        // A break out of this loop made the simulator drop the check of
        // errors below and print BENCH PASS after failures, so the loop
        // stops on its own condition.
        number = 0;
        while (number < names.size() && errors == 0) begin
            if (number > 0) begin
                settle_scenario();
                restart_clocks();
            end
            start_scenario(names[number]);
            run_scenario();
            if (names.size() > 1)
                $display("run %s: %s, %0d errors", test_name, errors == 0 ? "pass" : "fail",
                         errors);
            number++;
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    task automatic step(input logic [95:0] line, input int index);
        logic [7:0]  op;
        logic [23:0] arg;
        logic [63:0] data;
        op = line[95:88];
        arg = line[87:64];
        data = line[63:0];
        case (op)
            OP_BEAT:
                send_beat(data, int'(arg));
            OP_IDLE:
                repeat (int'(arg)) @(negedge clk);
            OP_MARK:
                mark_results();
            OP_DRAIN:
                drain_results(data[31:0]);
            OP_FLUSH:
                flush(arg[0]);
            OP_RECORDS:
                wait_records(100 * int'(arg));
            OP_PHASE:
                load_phase(int'(arg));
            OP_COUNTERS:
                check_counters(int'(arg));
            OP_WRITE: begin
                write_register(data[43:32], data[31:0]);
                @(negedge clk);
            end
            OP_MEASURE_START: begin
                measure_cycle = cycle;
                measure_held = held_cycles;
                measure_beats = beats_total;
                if (arg != 0)
                    start_backlog_rate(int'(arg), int'(data[31:0]));
            end
            OP_MEASURE_END:
                if (backlog_sampling)
                    end_backlog_rate();
                else
                begin
                longint rate;
                rate = (longint'(beats_total - measure_beats) * 16000) / (cycle - measure_cycle);
                $display("input held back in %0d of %0d cycles", held_cycles - measure_held, cycle - measure_cycle);
                $display("FIGURE bases_per_kcycle %0d", rate);
                // the case's least rate, where it gives one
                if (data[31:0] != 0 && rate < longint'(data[31:0]))
                    fail($sformatf("input taken at %0d bases per kilocycle, below %0d", rate, data[31:0]));
            end
            OP_SEED: begin
                seed_shadow[data[37:32]] = data[27:0];
                seed_priority_index = data[37:32];
                seed_priority_valid = 1'b1;
            end
            OP_REC_READY: begin
                rec_ready_hold <= int'(data[31:0]);
                rec_ready_mode <= int'(arg);
                @(negedge clk);
            end
            OP_QUIET: begin
                int seen;
                seen = records_seen;
                repeat (int'(arg)) @(negedge clk);
                if (records_seen != seen)
                    fail($sformatf("%0d records during a quiet period", records_seen - seen));
            end
            OP_DISCARD:
                discard_expected();
            OP_DROPPED:
                for (int count = 0; count < int'(arg); count++)
                    send_beat({1'b1, 1'b0, 20'd16, 10'd1000, 32'd0}, 0);
            OP_FILL:
                fill_beats(data, int'(arg));
            OP_SEED_ASYNC: begin
                seed_async.push_back({data[37:32], data[27:0]});
                if (!seed_async_busy) begin
                    seed_async_busy = 1'b1;
                    fork
                        seed_write_worker();
                    join_none
                end
            end
            default:
                fail($sformatf("script line %0d has unknown operation %h", index, op));
        endcase
    endtask

endmodule
