// Integrated clock gate, simulation model

// The project's own simulations of the RTL read this model in place of the library cell.
// The latch is open while CLK is low, so a register behind the gate sees exactly the rising
// edges on which ENA or SE was high just before the edge.
module ICGx4_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic open_latched;

    // Latch the enable while the clock is low
    always_latch begin
        if (!CLK) begin
            open_latched = ENA || SE;
        end
    end

    assign GCLK = CLK && open_latched;

endmodule
