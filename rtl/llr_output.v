// LLR scaling, rounding, lane packing and the output stream with its skid buffer.
module llr_output (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             unit_enable,
    input             bit_valid,
    input      [11:0] bit_llr,
    input             bit_last,
    input      [7:0]  cfg_llr_scale,
    input             llr_ready,
    output reg        bit_stall,
    output reg [47:0] llr_data,
    output reg        llr_valid,
    output reg        llr_last,
    output            empty
);

    // CLOCK GATE
    reg  enable_register;
    reg  busy;
    wire gated_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_register <= 1'b0;
        end else begin
            enable_register <= unit_enable;
        end
    end

    // The stage keeps its own clock running while it holds lanes, so it can
    // be switched off as soon as the detector stops.
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable_register | busy | bit_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // PARTIAL PRODUCTS
    wire signed [11:0] llr_value = bit_llr;
    wire signed [4:0]  scale_low = {1'b0, cfg_llr_scale[3:0]};
    wire signed [4:0]  scale_high = {1'b0, cfg_llr_scale[7:4]};
    wire signed [15:0] product_low_next = llr_value * scale_low;
    wire signed [15:0] product_high_next = llr_value * scale_high;

    reg               valid_a;
    reg               last_a;
    reg signed [15:0] product_low;
    reg signed [15:0] product_high;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
        end else begin
            valid_a <= bit_valid;
        end
    end

    always @(posedge gated_clk) begin
        if (bit_valid) begin
            last_a <= bit_last;
            product_low <= product_low_next;
            product_high <= product_high_next;
        end
    end

    // PRODUCT SUM
    wire signed [19:0] product_next = {{4{product_low[15]}}, product_low} + {product_high, 4'b0000};

    reg               valid_b;
    reg               last_b;
    reg signed [19:0] product;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_b <= 1'b0;
        end else begin
            valid_b <= valid_a;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_a) begin
            last_b <= last_a;
            product <= product_next;
        end
    end

    // ROUND HALF TO EVEN AND SATURATE
    wire signed [13:0] quotient = product[19:6];
    wire [5:0]         remainder = product[5:0];
    wire               round_up = remainder[5] & ((remainder[4:0] != 5'd0) | quotient[0]);
    wire               above = (quotient >= 14'sd31);
    wire               below = (quotient <= -14'sd32);
    wire [5:0]         rounded = quotient[5:0] + {5'd0, round_up};
    wire [5:0]         lane_next = above ? 6'd31 : (below ? 6'b100001 : rounded);

    reg       valid_c;
    reg       last_c;
    reg [5:0] lane;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_c <= 1'b0;
        end else begin
            valid_c <= valid_b;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_b) begin
            last_c <= last_b;
            lane <= lane_next;
        end
    end

    // LANE PACKING
    reg [47:0] pack_data;
    reg [2:0]  pack_count;
    reg        pack_full;
    reg        pack_last;
    reg [47:0] skid_data;
    reg        skid_valid;
    reg        skid_last;

    wire pack_take = pack_full & ~skid_valid;
    wire pack_complete = valid_c & (pack_count == 3'd7);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_count <= 3'd0;
            pack_full <= 1'b0;
        end else begin
            if (valid_c) begin
                pack_count <= pack_count + 3'd1;
            end
            if (pack_complete) begin
                pack_full <= 1'b1;
            end else if (pack_take) begin
                pack_full <= 1'b0;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (valid_c) begin
            pack_data <= {lane, pack_data[47:6]};
        end
        if (pack_complete) begin
            pack_last <= last_c;
        end
    end

    // OUTPUT REGISTER AND SKID BUFFER
    // llr_ready is the load enable of the output register and the skid select
    // without a register in between, because a registered ready would offer a
    // taken beat a second time.
    wire output_load = ~llr_valid | llr_ready;
    wire beat_out = llr_valid & llr_ready;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            llr_last <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (output_load) begin
                llr_valid <= skid_valid | pack_take;
                llr_last <= skid_valid ? skid_last : (pack_take & pack_last);
                skid_valid <= 1'b0;
            end else if (pack_take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (output_load) begin
            if (skid_valid) begin
                llr_data <= skid_data;
            end else if (pack_take) begin
                llr_data <= pack_data;
            end
        end else if (pack_take) begin
            skid_data <= pack_data;
            skid_last <= pack_last;
        end
    end

    // OCCUPANCY AND STALL
    // Lanes are counted from bit_valid until their beat leaves. Three beats of
    // storage hold 24 lanes, and the stall reaches the detector one cycle late,
    // so it is raised at 23.
    reg  [4:0] occupancy;
    wire [4:0] occupancy_next = occupancy + {4'd0, bit_valid} - {1'b0, beat_out, 3'b000};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= 5'd0;
            busy <= 1'b0;
            bit_stall <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            busy <= (occupancy_next != 5'd0);
            bit_stall <= (occupancy_next >= 5'd23);
        end
    end

    assign empty = ~busy;

endmodule
