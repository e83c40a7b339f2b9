// Pipelined product a * conj(b), two register stages from operands to result
//
// Each real product is formed in two halves of b, so that the first stage holds a multiply of a
// by half of b plus one addition, and the second joins the halves. The operands come straight
// from registers. The real part is aI*bI + aQ*bQ and the imaginary part aQ*bI - aI*bQ.
module cpr_complex_multiplier #(
    parameter int A_WIDTH = 8,
    parameter int B_WIDTH = 14,
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH + 1
) (
    input  logic                            clk,
    input  logic signed [A_WIDTH-1:0]       a_re,
    input  logic signed [A_WIDTH-1:0]       a_im,
    input  logic signed [B_WIDTH-1:0]       b_re,
    input  logic signed [B_WIDTH-1:0]       b_im,
    output logic signed [PRODUCT_WIDTH-1:0] p_re,
    output logic signed [PRODUCT_WIDTH-1:0] p_im
);

    localparam int LOW_WIDTH = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
    localparam int HALF_WIDTH = A_WIDTH + HIGH_WIDTH + 2;

    // Split of b, the low half taken as unsigned
    logic signed [LOW_WIDTH:0]    b_re_low;
    logic signed [LOW_WIDTH:0]    b_im_low;
    logic signed [HIGH_WIDTH-1:0] b_re_high;
    logic signed [HIGH_WIDTH-1:0] b_im_high;

    assign b_re_low = $signed({1'b0, b_re[LOW_WIDTH-1:0]});
    assign b_im_low = $signed({1'b0, b_im[LOW_WIDTH-1:0]});
    assign b_re_high = b_re[B_WIDTH-1:LOW_WIDTH];
    assign b_im_high = b_im[B_WIDTH-1:LOW_WIDTH];

    // Half products
    logic signed [HALF_WIDTH-1:0] re_re_low;
    logic signed [HALF_WIDTH-1:0] im_im_low;
    logic signed [HALF_WIDTH-1:0] im_re_low;
    logic signed [HALF_WIDTH-1:0] re_im_low;
    logic signed [HALF_WIDTH-1:0] re_re_high;
    logic signed [HALF_WIDTH-1:0] im_im_high;
    logic signed [HALF_WIDTH-1:0] im_re_high;
    logic signed [HALF_WIDTH-1:0] re_im_high;

    assign re_re_low = a_re * b_re_low;
    assign im_im_low = a_im * b_im_low;
    assign im_re_low = a_im * b_re_low;
    assign re_im_low = a_re * b_im_low;
    assign re_re_high = a_re * b_re_high;
    assign im_im_high = a_im * b_im_high;
    assign im_re_high = a_im * b_re_high;
    assign re_im_high = a_re * b_im_high;

    // Sums per output and half
    logic signed [HALF_WIDTH-1:0] re_low;
    logic signed [HALF_WIDTH-1:0] re_high;
    logic signed [HALF_WIDTH-1:0] im_low;
    logic signed [HALF_WIDTH-1:0] im_high;

    always_ff @(posedge clk) begin
        re_low <= re_re_low + im_im_low;
        re_high <= re_re_high + im_im_high;
        im_low <= im_re_low - re_im_low;
        im_high <= im_re_high - re_im_high;
    end

    // Join the halves
    always_ff @(posedge clk) begin
        p_re <= (PRODUCT_WIDTH'(re_high) <<< LOW_WIDTH) + PRODUCT_WIDTH'(re_low);
        p_im <= (PRODUCT_WIDTH'(im_high) <<< LOW_WIDTH) + PRODUCT_WIDTH'(im_low);
    end

endmodule
