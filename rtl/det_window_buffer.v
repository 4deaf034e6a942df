// Window sample and a-priori buffers
module det_window_buffer (
    input  wire        clk,

    // returned words
    input  wire        sample_write,
    input  wire [1:0]  sample_buffer,
    input  wire [2:0]  sample_word,
    input  wire [35:0] sample_data,
    input  wire        prior_write,
    input  wire [1:0]  prior_buffer,
    input  wire [1:0]  prior_word,
    input  wire [35:0] prior_data,

    // one read position per buffer
    input  wire [23:0] position,        // 6 bits each
    input  wire [3:0]  prior_zero,
    output wire [23:0] sample,          // 6 bits each
    output wire [15:0] prior            // 4 bits each
);

genvar b;
genvar w;
generate
for (b = 0; b < 4; b = b + 1) begin : window
    wire [215:0] samples;
    wire [143:0] priors;
    reg  [5:0]   sample_read;
    reg  [3:0]   prior_read;
    integer      step;

    // store six sample words and four a-priori words
    for (w = 0; w < 6; w = w + 1) begin : sample_words
        reg [35:0] data;
        always @(posedge clk)
            if (sample_write && sample_buffer == b && sample_word == w)
                data <= sample_data;
        assign samples[36*w +: 36] = data;
    end
    for (w = 0; w < 4; w = w + 1) begin : prior_words
        reg [35:0] data;
        always @(posedge clk)
            if (prior_write && prior_buffer == b && prior_word == w)
                data <= prior_data;
        assign priors[36*w +: 36] = data;
    end

    // read step n at bits 6n and 4n
    always @(*) begin
        sample_read = 6'd0;
        prior_read = 4'd0;
        for (step = 0; step < 36; step = step + 1) begin
            sample_read = sample_read | (samples[6*step +: 6] & {6{position[6*b +: 6] == step}});
            prior_read = prior_read | (priors[4*step +: 4] & {4{position[6*b +: 6] == step}});
        end
    end
    assign sample[6*b +: 6] = sample_read;
    assign prior[4*b +: 4] = prior_zero[b] ? 4'd0 : prior_read;
end
endgenerate

endmodule
