// Simulation model of fakeram_256x64: a write replaces the word, and read data is
// valid only in the cycle after a read
`timescale 1ns/1ps

module fakeram_256x64 (
    input  wire              clk,
    input  wire              ce_in,
    input  wire              we_in,
    input  wire [7:0]        addr_in,
    input  wire [63:0]      wd_in,
    output wire [63:0]      rd_out
);

    reg [63:0] mem [0:255];

    // clock period and edges
    realtime last_edge;
    realtime period;
    reg      enabled_since_edge;
    integer  edges;
    integer  read_edge;

    // output word and its late inversion
    reg [63:0] word;
    reg         spoil;
    reg         spoil_taken;
    integer     spoil_request;
    integer     spoil_edge;
    integer     spoil_due;

    initial begin
        last_edge = 0.0;
        period = 0.0;
        enabled_since_edge = 1'b0;
        edges = 0;
        read_edge = -1;
        spoil = 1'b0;
        spoil_taken = 1'b0;
        spoil_request = -1;
        spoil_due = -1;
    end

    assign rd_out = word ^ {64{spoil ^ spoil_taken}};

    // The output is inverted after a write or an idle edge, and 1.25 periods after a read
    // unless another edge came first, so that logic which uses read data one cycle too late
    // sees wrong data even where a clock gate passes only the edges that access the port.
    // A quarter period past the next edge keeps the inversion clear of both clock edges.
    // The period is the time between two edges with ce_in high all along, because the clock
    // gate then passed every edge between them. The clear sweep after each core reset gives
    // 255 such pairs, and no read is spoiled before the first.
    always @(posedge clk) begin
        if (ce_in === 1'b1 && enabled_since_edge && $realtime > last_edge)
            period = $realtime - last_edge;
        enabled_since_edge = (ce_in === 1'b1);
        last_edge = $realtime;
        edges = edges + 1;

        spoil_taken <= spoil;
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            word <= ~rd_out;
        end else if (ce_in) begin
            word <= mem[addr_in];
            if (period > 0.0)
                read_edge = edges;
        end else begin
            word <= ~rd_out;
        end
    end

    // Timed inversion
    // A wait is started only where ce_in falls after a read, or is low at the falling edge
    // after it, since a read that the next edge follows needs none.
    always @(negedge ce_in) begin
        enabled_since_edge = 1'b0;
        if (read_edge == edges)
            spoil_request = edges;
    end

    always @(negedge clk)
        if (read_edge == edges && ce_in !== 1'b1)
            spoil_request = edges;

    always begin
        @(spoil_request);
        spoil_edge = spoil_request;
        #(last_edge + 1.25 * period - $realtime);
        if (spoil_edge == edges)
            spoil_due = spoil_edge;
    end

    // Logic that a waiting process writes is evaluated at every time step of one simulator, so
    // the output takes the inversion from a process of its own.
    always @(spoil_due)
        spoil <= ~spoil;

endmodule
