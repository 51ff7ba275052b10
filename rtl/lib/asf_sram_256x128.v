// ==========================================================================
// asf_sram_256x128.v : 256x128 single-port SRAM wrapper
// ==========================================================================

// The macro's clock runs through a clock gate opened by the chip enable, so
// that it takes no clock edge while it holds; its test enable is the scan
// enable. The macro does nothing at an edge with the chip enable low, and
// its read data holds, so the gate leaves the function as it was.

module asf_sram_256x128 (
    input  wire          clk,
    input  wire          test_enable,
    input  wire          enable,
    input  wire          write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    wire memory_clk;

    asf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (memory_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (memory_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
