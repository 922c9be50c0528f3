// Single-port 256-word SRAM of 128 bits, with the clear sweep ahead of the port
module mbp_sram_256x128 (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          clear_active,
    input  wire [7:0]    clear_addr,
    input  wire          ce,
    input  wire          we,
    input  wire [7:0]    addr,
    input  wire [127:0]  wdata,
    output wire [127:0]  rdata
);

    // clear sweep takes the port
    wire          port_ce;
    wire          port_we;
    wire [7:0]    port_addr;
    wire [127:0]  port_wdata;

    assign port_ce = clear_active | ce;
    assign port_we = clear_active | we;
    assign port_addr = clear_active ? clear_addr : addr;
    assign port_wdata = clear_active ? {128{1'b0}} : wdata;

    // macro clock gate
    wire          macro_clk;

    mbp_clock_gate u_gate (
        .clk         (clk),
        .enable      (port_ce),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (port_ce),
        .we_in   (port_we),
        .addr_in (port_addr),
        .wd_in   (port_wdata),
        .rd_out  (rdata)
    );

endmodule
