// Ironstone-NDC parameters
package ndc_pkg;

    // Datapath widths
    localparam int TAPS = 3;
    localparam int COEF_W = 10;
    localparam int BASIS_W = 8;
    localparam int SAMPLE_W = 16;
    localparam int LANES = 4;
    localparam int KERNEL_SHIFT = 6;

    // Derived sizes
    localparam int KSET_W = 3 * TAPS * COEF_W;
    localparam int LATENCY = 11;

endpackage
