// ==========================================================================
// asf_top_csr.v : AHB-Lite register slave on hclk
// ==========================================================================

module asf_top_csr (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output reg  [31:0]  hrdata,
    output reg          hreadyout,
    output reg          hresp,
    output reg          irq,
    input  wire [3:0]   engine_count,
    input  wire         core_in_reset,
    input  wire         flush_busy,
    input  wire [3:0]   irq_flags,
    input  wire [287:0] counters,
    input  wire         counters_valid,
    output wire         snapshot_load,
    output wire         request_start,
    output wire         request_abort,
    input  wire         request_idle,
    input  wire         request_done,
    output reg  [3:0]   request_kind,
    output reg  [31:0]  request_data,
    output reg  [5:0]   request_index
);

    localparam [7:0] VERSION = 8'd2;

    // register indices, haddr[6:2]
    localparam [4:0] REG_ID         = 5'd0;
    localparam [4:0] REG_CTRL       = 5'd1;
    localparam [4:0] REG_STATUS     = 5'd2;
    localparam [4:0] REG_IRQ_STATUS = 5'd3;
    localparam [4:0] REG_IRQ_ENABLE = 5'd4;
    localparam [4:0] REG_THRESHOLD  = 5'd5;
    localparam [4:0] REG_MERGE_AGE  = 5'd6;
    localparam [4:0] REG_COMMAND    = 5'd7;
    localparam [4:0] REG_ADAPTER0   = 5'd8;
    localparam [4:0] REG_ADAPTER1   = 5'd9;
    localparam [4:0] REG_ADAPTER2   = 5'd10;
    localparam [4:0] REG_SEED_INDEX = 5'd12;
    localparam [4:0] REG_SEED_DATA  = 5'd13;
    localparam [4:0] REG_COUNTER0   = 5'd16;
    localparam [4:0] REG_COUNTER8   = 5'd24;

    // request kinds, shared with the core copies
    localparam [3:0] KIND_CTRL      = 4'd0;
    localparam [3:0] KIND_THRESHOLD = 4'd1;
    localparam [3:0] KIND_AGE       = 4'd2;
    localparam [3:0] KIND_ADAPTER0  = 4'd3;
    localparam [3:0] KIND_ADAPTER1  = 4'd4;
    localparam [3:0] KIND_ADAPTER2  = 4'd5;
    localparam [3:0] KIND_SEED      = 4'd6;
    localparam [3:0] KIND_COMMAND   = 4'd7;
    localparam [3:0] KIND_IRQ_CLEAR = 4'd8;

    // fabric copies
    reg         ctrl_enable;
    reg  [3:0]  irq_enable;
    reg  [4:0]  threshold;
    reg  [15:0] merge_age;
    reg  [31:0] adapter0;
    reg  [31:0] adapter1;
    reg  [25:0] adapter2;
    reg  [5:0]  seed_index;

    // data phase
    reg         data_valid;
    reg         data_write;
    reg         data_core;
    reg         data_error;
    reg  [4:0]  data_index;
    reg         access_issued;

    // resend
    reg         resend_pending;
    reg         resend_issued;
    reg  [2:0]  resend_step;

    wire [3:0]  irq_flags_sync;
    wire        flush_busy_sync;
    wire [4:0]  address_index = haddr[6:2];
    wire        address_phase = hsel & hready & htrans[1];
    reg         address_mapped;
    reg         address_core;
    wire        address_error;
    wire        waiting = ~hreadyout & ~hresp;
    wire        error_first = ~hreadyout & hresp;
    wire        access_start;
    wire        resend_start;
    wire        access_done = access_issued & request_done;
    wire        resend_done = resend_issued & request_done;
    wire        core_ready;
    wire        resend_busy;
    reg  [3:0]  access_kind;
    reg  [3:0]  resend_kind;
    reg  [31:0] resend_data;

    // status synchronizers
    asf_sync #(.WIDTH(4)) u_irq_sync (
        .clk      (hclk),
        .async_in (irq_flags),
        .sync_out (irq_flags_sync)
    );

    asf_sync u_flush_sync (
        .clk      (hclk),
        .async_in (flush_busy),
        .sync_out (flush_busy_sync)
    );

    // address decode
    always @(*) begin
        address_mapped = 1'b0;
        address_core   = 1'b0;
        case (address_index)
            REG_ID,
            REG_STATUS,
            REG_IRQ_ENABLE,
            REG_SEED_INDEX:
                address_mapped = 1'b1;
            REG_CTRL,
            REG_IRQ_STATUS,
            REG_THRESHOLD,
            REG_MERGE_AGE,
            REG_COMMAND,
            REG_ADAPTER0,
            REG_ADAPTER1,
            REG_ADAPTER2,
            REG_SEED_DATA: begin
                address_mapped = 1'b1;
                address_core   = hwrite;
            end
            default:
                address_mapped = (address_index >= REG_COUNTER0) && (address_index <= REG_COUNTER8);
        endcase
    end

    assign address_error = ~address_mapped | (haddr[11:7] != 5'd0) | (haddr[1:0] != 2'd0)
                         | (hsize != 3'b010);

    // address phase
    // The index is reset so that hrdata is never unknown between transfers.
    always @(posedge hclk) begin
        if (!hresetn) begin
            data_valid <= 1'b0;
            data_index <= REG_ID;
        end else if (hready) begin
            data_valid <= address_phase;
            data_index <= address_index;
        end
    end

    always @(posedge hclk) begin
        if (hready) begin
            data_write <= hwrite;
            data_core  <= address_core & ~address_error;
            data_error <= address_error;
        end
    end

    // Response: zero wait states for reads and fabric-only writes, wait
    // states for a core write, and the two-cycle ERROR response.
    always @(posedge hclk) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end else if (waiting) begin
            if (access_done) begin
                hreadyout <= 1'b1;
            end else if (core_in_reset) begin
                hresp <= 1'b1;
            end
        end else if (error_first) begin
            hreadyout <= 1'b1;
        end else if (address_phase && (address_error || (address_core && core_in_reset))) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
        end else if (address_phase && address_core) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
        end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
        end
    end

    // core write in flight
    assign access_start = waiting & ~access_issued & request_idle & ~resend_pending & ~core_in_reset;

    always @(posedge hclk) begin
        if (!hresetn)
            access_issued <= 1'b0;
        else if (access_done || core_in_reset)
            access_issued <= 1'b0;
        else if (access_start)
            access_issued <= 1'b1;
    end

    // Resend after either reset: every configuration word, CTRL last.
    assign resend_start = resend_pending & ~resend_issued & ~access_issued & request_idle & ~core_in_reset;

    always @(posedge hclk) begin
        if (!hresetn) begin
            resend_pending <= 1'b1;
            resend_issued  <= 1'b0;
            resend_step    <= 3'd0;
        end else if (core_in_reset) begin
            resend_pending <= 1'b1;
            resend_issued  <= 1'b0;
            resend_step    <= 3'd0;
        end else if (resend_done) begin
            resend_issued <= 1'b0;
            if (resend_step == 3'd5) begin
                resend_pending <= 1'b0;
                resend_step    <= 3'd0;
            end else begin
                resend_step <= resend_step + 3'd1;
            end
        end else if (resend_start) begin
            resend_issued <= 1'b1;
        end
    end

    always @(*) begin
        case (resend_step)
            3'd0: begin
                resend_kind = KIND_THRESHOLD;
                resend_data = {27'd0, threshold};
            end
            3'd1: begin
                resend_kind = KIND_AGE;
                resend_data = {16'd0, merge_age};
            end
            3'd2: begin
                resend_kind = KIND_ADAPTER0;
                resend_data = adapter0;
            end
            3'd3: begin
                resend_kind = KIND_ADAPTER1;
                resend_data = adapter1;
            end
            3'd4: begin
                resend_kind = KIND_ADAPTER2;
                resend_data = {6'd0, adapter2};
            end
            default: begin
                resend_kind = KIND_CTRL;
                resend_data = {31'd0, ctrl_enable};
            end
        endcase
    end

    always @(*) begin
        case (data_index)
            REG_CTRL:       access_kind = KIND_CTRL;
            REG_IRQ_STATUS: access_kind = KIND_IRQ_CLEAR;
            REG_THRESHOLD:  access_kind = KIND_THRESHOLD;
            REG_MERGE_AGE:  access_kind = KIND_AGE;
            REG_COMMAND:    access_kind = KIND_COMMAND;
            REG_ADAPTER0:   access_kind = KIND_ADAPTER0;
            REG_ADAPTER1:   access_kind = KIND_ADAPTER1;
            REG_ADAPTER2:   access_kind = KIND_ADAPTER2;
            default:        access_kind = KIND_SEED;
        endcase
    end

    // request payload, held from the start until the next start
    assign request_start = access_start | resend_start;
    assign request_abort = core_in_reset;

    always @(posedge hclk) begin
        if (resend_start) begin
            request_kind  <= resend_kind;
            request_data  <= resend_data;
            request_index <= seed_index;
        end else if (access_start) begin
            request_kind  <= access_kind;
            request_data  <= hwdata;
            request_index <= seed_index;
        end
    end

    // fabric copies: core words on acknowledge, the others at once
    always @(posedge hclk) begin
        if (!hresetn) begin
            ctrl_enable <= 1'b0;
            threshold   <= 5'd9;
            merge_age   <= 16'd4608;
            adapter0    <= 32'd0;
            adapter1    <= 32'd0;
            adapter2    <= 26'd0;
        end else if (access_done) begin
            case (data_index)
                REG_CTRL:      ctrl_enable <= request_data[0];
                REG_THRESHOLD: threshold   <= request_data[4:0];
                REG_MERGE_AGE: merge_age   <= request_data[15:0];
                REG_ADAPTER0:  adapter0    <= request_data;
                REG_ADAPTER1:  adapter1    <= request_data;
                REG_ADAPTER2:  adapter2    <= request_data[25:0];
                default: ;
            endcase
        end
    end

    always @(posedge hclk) begin
        if (!hresetn) begin
            irq_enable <= 4'd0;
            seed_index <= 6'd0;
        end else if (data_valid && data_write && !data_error && !data_core && hreadyout) begin
            if (data_index == REG_IRQ_ENABLE)
                irq_enable <= hwdata[3:0];
            if (data_index == REG_SEED_INDEX)
                seed_index <= hwdata[5:0];
        end
    end

    assign snapshot_load = access_done & (data_index == REG_COMMAND) & request_data[1];

    // status and read data
    assign core_ready  = ~core_in_reset & ~resend_pending;
    assign resend_busy = ~core_in_reset & resend_pending;

    // engine_count is tied off inside verify and never changes, so it is
    // read on hclk without a synchronizer.
    always @(*) begin
        case (data_index)
            REG_ID:         hrdata = {16'hA5F0, VERSION, 4'd0, engine_count};
            REG_CTRL:       hrdata = {31'd0, ctrl_enable};
            REG_STATUS:     hrdata = {29'd0, resend_busy, flush_busy_sync, core_ready};
            REG_IRQ_STATUS: hrdata = {28'd0, irq_flags_sync};
            REG_IRQ_ENABLE: hrdata = {28'd0, irq_enable};
            REG_THRESHOLD:  hrdata = {27'd0, threshold};
            REG_MERGE_AGE:  hrdata = {16'd0, merge_age};
            REG_ADAPTER0:   hrdata = adapter0;
            REG_ADAPTER1:   hrdata = adapter1;
            REG_ADAPTER2:   hrdata = {6'd0, adapter2};
            REG_SEED_INDEX: hrdata = {26'd0, seed_index};
            5'd16:          hrdata = {32{counters_valid}} & counters[31:0];
            5'd17:          hrdata = {32{counters_valid}} & counters[63:32];
            5'd18:          hrdata = {32{counters_valid}} & counters[95:64];
            5'd19:          hrdata = {32{counters_valid}} & counters[127:96];
            5'd20:          hrdata = {32{counters_valid}} & counters[159:128];
            5'd21:          hrdata = {32{counters_valid}} & counters[191:160];
            5'd22:          hrdata = {32{counters_valid}} & counters[223:192];
            5'd23:          hrdata = {32{counters_valid}} & counters[255:224];
            5'd24:          hrdata = {32{counters_valid}} & counters[287:256];
            default:        hrdata = 32'd0;
        endcase
    end

    // interrupt
    always @(posedge hclk) begin
        if (!hresetn)
            irq <= 1'b0;
        else
            irq <= |(irq_flags_sync & irq_enable);
    end

endmodule
