// exc_core's own clock inputs have ports apart from the converters' clock pins, so that they
// carry the same port driver as in exc_core's constraints while the converters stay ideal.
module exc_converter_bench (
    input         adc_clock,
    input         dac_clock,
    input         clk_smp,
    input         rst_smp_n,
    input         clk_adc,
    input         rst_adc_n,
    input         clk_stl,
    input         rst_stl_n,
    input         clk_ring,
    input         rst_ring_n,
    input  [63:0] stl_data,
    input         stl_valid,
    output        stl_ready,
    input         pps_in,
    input  [7:0]  ring_in_data,
    input         ring_in_valid,
    output [7:0]  ring_out_data,
    output        ring_out_valid,
    input         test_mode,
    input         scan_en,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    wire [13:0] adc_data;
    wire [15:0] dac_i;
    wire [15:0] dac_q;
    wire        dac_strobe;

    exc_adc u_adc (
        .clk      (adc_clock),
        .adc_data (adc_data)
    );

    exc_dac u_dac (
        .clk        (dac_clock),
        .dac_i      (dac_i),
        .dac_q      (dac_q),
        .dac_strobe (dac_strobe)
    );

    exc_core u_core (
        .clk_smp        (clk_smp),
        .rst_smp_n      (rst_smp_n),
        .clk_adc        (clk_adc),
        .rst_adc_n      (rst_adc_n),
        .clk_stl        (clk_stl),
        .rst_stl_n      (rst_stl_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .stl_data       (stl_data),
        .stl_valid      (stl_valid),
        .stl_ready      (stl_ready),
        .pps_in         (pps_in),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .adc_data       (adc_data),
        .dac_i          (dac_i),
        .dac_q          (dac_q),
        .dac_strobe     (dac_strobe),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
