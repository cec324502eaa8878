// Extrapolation table RAM

module ctm_sram_512x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        p0_en,
    input  logic        p0_write,
    input  logic [8:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [8:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        csb0;
    logic        csb1;

    // Hold both selects off in scan test
    assign csb0 = ~p0_en | test_mode;
    assign csb1 = ~p1_en | test_mode;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (~p0_write),
        .wmask0 (4'hf),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // Capture read data at the macro pins, half a cycle after it appears
    always_ff @(posedge clk) begin
        p0_rdata <= dout0;
        p1_rdata <= dout1;
    end

endmodule
