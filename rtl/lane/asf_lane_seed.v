// ==========================================================================
// asf_lane_seed.v : seed write register and seed memory ports
// ==========================================================================

module asf_lane_seed (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        seed_we,
    input  wire [5:0]  seed_addr,
    input  wire [27:0] seed_wdata,
    input  wire [3:0]  lookup_enable,
    input  wire [23:0] lookup_bucket,
    output reg         seed_write,
    output wire [3:0]  memory_enable,
    output wire [23:0] memory_address,
    output reg  [27:0] memory_write_data
);

    reg [5:0] write_address;

    // Seed writes are taken one cycle after the port, which is the stalled
    // cycle, so beat_ready and the lookup enables depend only on registers.
    always @(posedge clk) begin
        if (!rst_n)
            seed_write <= 1'b0;
        else
            seed_write <= seed_we;
    end

    always @(posedge clk) begin
        if (seed_we) begin
            write_address     <= seed_addr;
            memory_write_data <= seed_wdata;
        end
    end

    // one port a copy
    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_copy
            assign memory_enable[copy] = seed_write | lookup_enable[copy];
            assign memory_address[6*copy +: 6] = seed_write ? write_address : lookup_bucket[6*copy +: 6];
        end
    endgenerate

endmodule
