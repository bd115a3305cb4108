// Cubic Farrow interpolator taking the tracking output samples from the delayed sample stream.
module farrow_interpolator (
    input                    clk,
    input                    rst_n,
    input                    sample_valid,
    input      [11:0]        sample_i,
    input      [11:0]        sample_q,
    input                    step0,
    input                    step1,
    input                    step2,
    input                    fire,
    input      [7:0]         fraction,
    input      [2:0]         tag,
    output reg               second_valid,
    output reg               y_valid,
    output reg [2:0]         y_tag,
    output     signed [12:0] y_i,
    output     signed [12:0] y_q
);

    // OUTPUT PIPELINE CONTROL
    reg       first_valid;
    reg [2:0] first_tag;
    reg [2:0] second_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            y_valid <= 1'b0;
        end else begin
            if (step0) begin
                first_valid <= fire;
            end
            if (step2) begin
                second_valid <= first_valid;
                y_valid <= second_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (step0 && fire) begin
            first_tag <= tag;
        end
        if (step2) begin
            second_tag <= first_tag;
            y_tag <= second_tag;
        end
    end

    // RAILS
    farrow_channel u_channel_i (
        .clk          (clk),
        .sample_valid (sample_valid),
        .sample       (sample_i),
        .step0        (step0),
        .step1        (step1),
        .step2        (step2),
        .fraction     (fraction),
        .first_valid  (first_valid),
        .second_valid (second_valid),
        .value        (y_i)
    );

    farrow_channel u_channel_q (
        .clk          (clk),
        .sample_valid (sample_valid),
        .sample       (sample_q),
        .step0        (step0),
        .step1        (step1),
        .step2        (step2),
        .fraction     (fraction),
        .first_valid  (first_valid),
        .second_valid (second_valid),
        .value        (y_q)
    );

endmodule
