// ==========================================================================
// seq_cells.v : two-state sequential cell models for Verilator
// ==========================================================================

// The kit's own models use sequential UDP tables and signals that only their
// specify blocks drive, which Verilator cannot simulate. Only the function is
// modelled here; the L and SL copies are made by renaming at run time.

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
    end
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(negedge CLK)
        QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(posedge CLK)
        Q <= D;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(negedge CLK)
        Q <= D;
endmodule

module DHLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(*)
        if (CLK)
            Q = D;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(*)
        if (!CLK)
            Q = D;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(*)
        if (CLK)
            Q = D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(*)
        if (!CLK)
            Q = D;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(*)
        if (CLK)
            Q = D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
    output reg Q;
    input D, CLK;

    always @(*)
        if (!CLK)
            Q = D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(*)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(negedge CLK)
        QN <= ~(SE ? SI : D);
endmodule
