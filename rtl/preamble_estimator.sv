// Preamble estimator

module preamble_estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        word_valid,
    input  logic [9:0]  word_c,
    input  logic [47:0] word_data,
    input  logic        words_done,
    output logic        est_valid,
    output logic [8:0]  tau0,
    output logic [19:0] theta0,
    output logic [19:0] f0
);

    // Preamble symbol signs, 1 for -1
    localparam logic [31:0] PREAMBLE_I = 32'hF70EBE1F;
    localparam logic [31:0] PREAMBLE_Q = 32'hA12CD9CA;

    // Sample B of word c is offset -1 of symbol c + 1, so its signs come from the next index
    localparam logic [31:0] PREAMBLE_I_NEXT = {PREAMBLE_I[0], PREAMBLE_I[31:1]};
    localparam logic [31:0] PREAMBLE_Q_NEXT = {PREAMBLE_Q[0], PREAMBLE_Q[31:1]};

    typedef enum logic [2:0] {
        SEQ_CENTRE,
        SEQ_ANGLE_A,
        SEQ_WAIT_DONE,
        SEQ_ANGLE_B,
        SEQ_ANGLE_C,
        SEQ_READY
    } seq_state_t;

    typedef enum logic [1:0] {
        CORDIC_IDLE,
        CORDIC_FOLD,
        CORDIC_ITERATE
    } cordic_state_t;

    // Decode the word index. Offset 0 is on time, +1 late and -1 early.
    logic       in_preamble;
    logic       in_early_window;
    logic       before_centre;
    logic [4:0] symbol_index;

    assign in_preamble = (word_c[9:4] == 6'b000000) || (word_c[9:4] == 6'b111111);
    assign in_early_window = (in_preamble && (word_c != 10'd15)) || (word_c == 10'h3EF);
    assign before_centre = word_c[9];
    assign symbol_index = {~word_c[4], word_c[3:0]};

    logic neg_i;
    logic neg_q;
    logic neg_i_next;
    logic neg_q_next;

    assign neg_i = PREAMBLE_I[symbol_index];
    assign neg_q = PREAMBLE_Q[symbol_index];
    assign neg_i_next = PREAMBLE_I_NEXT[symbol_index];
    assign neg_q_next = PREAMBLE_Q_NEXT[symbol_index];

    // Form sums and differences of each sample
    logic signed [11:0] sample_a_i;
    logic signed [11:0] sample_a_q;
    logic signed [11:0] sample_b_i;
    logic signed [11:0] sample_b_q;

    assign sample_a_i = word_data[11:0];
    assign sample_a_q = word_data[23:12];
    assign sample_b_i = word_data[35:24];
    assign sample_b_q = word_data[47:36];

    logic signed [12:0] sum_a;
    logic signed [12:0] diff_a;
    logic signed [12:0] sum_b;
    logic signed [12:0] diff_b;

    assign sum_a = 13'(sample_a_i) + 13'(sample_a_q);
    assign diff_a = 13'(sample_a_i) - 13'(sample_a_q);
    assign sum_b = 13'(sample_b_i) + 13'(sample_b_q);
    assign diff_b = 13'(sample_b_i) - 13'(sample_b_q);

    // Pick each product of conj(p) and x as a signed sum or difference
    logic signed [12:0] on_time_re;
    logic signed [12:0] on_time_im;
    logic signed [12:0] late_re;
    logic signed [12:0] late_im;
    logic signed [12:0] early_re;
    logic signed [12:0] early_im;
    logic               same_sign;
    logic               same_sign_next;

    assign same_sign = (neg_i == neg_q);
    assign same_sign_next = (neg_i_next == neg_q_next);
    assign on_time_re = same_sign ? sum_a : diff_a;
    assign on_time_im = same_sign ? diff_a : sum_a;
    assign late_re = same_sign ? sum_b : diff_b;
    assign late_im = same_sign ? diff_b : sum_b;
    assign early_re = same_sign_next ? sum_b : diff_b;
    assign early_im = same_sign_next ? diff_b : sum_b;

    logic negate_re;
    logic negate_im;
    logic negate_early_re;
    logic negate_early_im;

    assign negate_re = neg_i;
    assign negate_im = same_sign ? ~neg_i : neg_i;
    assign negate_early_re = neg_i_next;
    assign negate_early_im = same_sign_next ? ~neg_i_next : neg_i_next;

    // Register the selected products ahead of the correlators
    logic               take_on_time;
    logic               take_after_centre;
    logic               take_early;
    logic               centre_passed;
    logic               words_done_q;
    logic signed [12:0] on_time_re_q;
    logic signed [12:0] on_time_im_q;
    logic signed [12:0] late_re_q;
    logic signed [12:0] late_im_q;
    logic signed [12:0] early_re_q;
    logic signed [12:0] early_im_q;
    logic               negate_re_q;
    logic               negate_im_q;
    logic               negate_early_re_q;
    logic               negate_early_im_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_on_time <= 1'b0;
            take_after_centre <= 1'b0;
            take_early <= 1'b0;
            centre_passed <= 1'b0;
            words_done_q <= 1'b0;
            on_time_re_q <= '0;
            on_time_im_q <= '0;
            late_re_q <= '0;
            late_im_q <= '0;
            early_re_q <= '0;
            early_im_q <= '0;
            negate_re_q <= 1'b0;
            negate_im_q <= 1'b0;
            negate_early_re_q <= 1'b0;
            negate_early_im_q <= 1'b0;
        end else begin
            take_on_time <= word_valid && in_preamble && !start;
            take_after_centre <= word_valid && in_preamble && !before_centre && !start;
            take_early <= word_valid && in_early_window && !start;
            centre_passed <= word_valid && !before_centre && !start;
            words_done_q <= words_done && !start;
            on_time_re_q <= on_time_re;
            on_time_im_q <= on_time_im;
            late_re_q <= late_re;
            late_im_q <= late_im;
            early_re_q <= early_re;
            early_im_q <= early_im;
            negate_re_q <= negate_re;
            negate_im_q <= negate_im;
            negate_early_re_q <= negate_early_re;
            negate_early_im_q <= negate_early_im;
        end
    end

    // Correlators: c0 over all 32 on-time words, cb0 over c >= 0 only
    logic signed [18:0] c0_re;
    logic signed [18:0] c0_im;
    logic signed [17:0] cb0_re;
    logic signed [17:0] cb0_im;
    logic signed [18:0] late_acc_re;
    logic signed [18:0] late_acc_im;
    logic signed [18:0] early_acc_re;
    logic signed [18:0] early_acc_im;

    // Clear the correlators at the start and add on their own words
    logic on_time_clk;
    logic after_centre_clk;
    logic early_clk;

    clock_gate u_gate_on_time_correlators (
        .clk       (clk),
        .enable    (start | take_on_time),
        .scan_en   (scan_en),
        .gated_clk (on_time_clk)
    );

    clock_gate u_gate_after_centre_correlator (
        .clk       (clk),
        .enable    (start | take_after_centre),
        .scan_en   (scan_en),
        .gated_clk (after_centre_clk)
    );

    clock_gate u_gate_early_correlator (
        .clk       (clk),
        .enable    (start | take_early),
        .scan_en   (scan_en),
        .gated_clk (early_clk)
    );

    always_ff @(posedge on_time_clk or negedge rst_n) begin
        if (!rst_n) begin
            c0_re <= '0;
            c0_im <= '0;
            late_acc_re <= '0;
            late_acc_im <= '0;
        end else if (start) begin
            c0_re <= '0;
            c0_im <= '0;
            late_acc_re <= '0;
            late_acc_im <= '0;
        end else begin
            c0_re <= negate_re_q ? c0_re - 19'(on_time_re_q) : c0_re + 19'(on_time_re_q);
            c0_im <= negate_im_q ? c0_im - 19'(on_time_im_q) : c0_im + 19'(on_time_im_q);
            late_acc_re <= negate_re_q ? late_acc_re - 19'(late_re_q) : late_acc_re + 19'(late_re_q);
            late_acc_im <= negate_im_q ? late_acc_im - 19'(late_im_q) : late_acc_im + 19'(late_im_q);
        end
    end

    always_ff @(posedge after_centre_clk or negedge rst_n) begin
        if (!rst_n) begin
            cb0_re <= '0;
            cb0_im <= '0;
        end else if (start) begin
            cb0_re <= '0;
            cb0_im <= '0;
        end else begin
            cb0_re <= negate_re_q ? cb0_re - 18'(on_time_re_q) : cb0_re + 18'(on_time_re_q);
            cb0_im <= negate_im_q ? cb0_im - 18'(on_time_im_q) : cb0_im + 18'(on_time_im_q);
        end
    end

    always_ff @(posedge early_clk or negedge rst_n) begin
        if (!rst_n) begin
            early_acc_re <= '0;
            early_acc_im <= '0;
        end else if (start) begin
            early_acc_re <= '0;
            early_acc_im <= '0;
        end else begin
            early_acc_re <= negate_early_re_q ? early_acc_re - 19'(early_re_q) : early_acc_re + 19'(early_re_q);
            early_acc_im <= negate_early_im_q ? early_acc_im - 19'(early_im_q) : early_acc_im + 19'(early_im_q);
        end
    end

    // CORDIC arctangent table
    logic [3:0]  cordic_step;
    logic [17:0] atan_step;

    always_comb begin
        case (cordic_step)
            4'd0: atan_step = 18'd131072;
            4'd1: atan_step = 18'd77376;
            4'd2: atan_step = 18'd40884;
            4'd3: atan_step = 18'd20753;
            4'd4: atan_step = 18'd10417;
            4'd5: atan_step = 18'd5213;
            4'd6: atan_step = 18'd2607;
            4'd7: atan_step = 18'd1304;
            4'd8: atan_step = 18'd652;
            4'd9: atan_step = 18'd326;
            4'd10: atan_step = 18'd163;
            4'd11: atan_step = 18'd81;
            4'd12: atan_step = 18'd41;
            4'd13: atan_step = 18'd20;
            4'd14: atan_step = 18'd10;
            default: atan_step = 18'd5;
        endcase
    end

    // Sequence the angles of CA_0, CB_0 and C_0 on one CORDIC.
    // The first word with c >= 0 starts angle(CA_0), because c0 then holds
    // the c < 0 half alone. This needs the words in order of c, which the
    // loader gives; words_done also starts it. f0_q holds angle(CA_0) until
    // f0 is formed.
    seq_state_t    seq_state;
    cordic_state_t cordic_state;
    logic          done_seen;
    logic          cordic_load;
    logic signed [19:0] cordic_load_x;
    logic signed [19:0] cordic_load_y;
    logic signed [19:0] cordic_x;
    logic signed [19:0] cordic_y;
    logic [19:0]   cordic_angle;
    logic signed [19:0] angle_diff;
    logic [19:0]   f0_q;
    logic          cordic_idle;
    logic          words_finished;

    assign cordic_idle = (cordic_state == CORDIC_IDLE);
    assign words_finished = words_done_q || done_seen;
    assign angle_diff = cordic_angle - f0_q;

    always_comb begin
        cordic_load = 1'b0;
        cordic_load_x = 20'(c0_re);
        cordic_load_y = 20'(c0_im);
        case (seq_state)
            SEQ_CENTRE: cordic_load = centre_passed || words_finished;
            SEQ_WAIT_DONE: begin
                cordic_load = words_finished;
                cordic_load_x = 20'(cb0_re);
                cordic_load_y = 20'(cb0_im);
            end
            SEQ_ANGLE_B: cordic_load = cordic_idle;
            default: cordic_load = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_state <= SEQ_CENTRE;
            done_seen <= 1'b0;
            est_valid <= 1'b0;
        end else if (start) begin
            seq_state <= SEQ_CENTRE;
            done_seen <= 1'b0;
            est_valid <= 1'b0;
        end else begin
            if (words_done_q) begin
                done_seen <= 1'b1;
            end
            case (seq_state)
                SEQ_CENTRE: begin
                    if (cordic_load) begin
                        seq_state <= SEQ_ANGLE_A;
                    end
                end
                SEQ_ANGLE_A: begin
                    if (cordic_idle) begin
                        seq_state <= SEQ_WAIT_DONE;
                    end
                end
                SEQ_WAIT_DONE: begin
                    if (cordic_load) begin
                        done_seen <= 1'b0;
                        seq_state <= SEQ_ANGLE_B;
                    end
                end
                SEQ_ANGLE_B: begin
                    if (cordic_idle) begin
                        seq_state <= SEQ_ANGLE_C;
                    end
                end
                SEQ_ANGLE_C: begin
                    if (cordic_idle) begin
                        est_valid <= 1'b1;
                        seq_state <= SEQ_READY;
                    end
                end
                default: seq_state <= SEQ_READY;
            endcase
        end
    end

    // Take angle(CA_0), then f0, when the CORDIC ends
    logic f0_clk;

    clock_gate u_gate_f0 (
        .clk       (clk),
        .enable    (!start && cordic_idle && (seq_state == SEQ_ANGLE_A || seq_state == SEQ_ANGLE_B)),
        .scan_en   (scan_en),
        .gated_clk (f0_clk)
    );

    always_ff @(posedge f0_clk or negedge rst_n) begin
        if (!rst_n) begin
            f0_q <= '0;
        end else if (seq_state == SEQ_ANGLE_A) begin
            f0_q <= cordic_angle;
        end else begin
            f0_q <= angle_diff >>> 4;
        end
    end

    // Run one CORDIC step a cycle
    logic signed [19:0] shifted_x;
    logic signed [19:0] shifted_y;

    assign shifted_x = cordic_x >>> cordic_step;
    assign shifted_y = cordic_y >>> cordic_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_state <= CORDIC_IDLE;
            cordic_step <= '0;
        end else if (start) begin
            cordic_state <= CORDIC_IDLE;
        end else if (cordic_load) begin
            cordic_state <= CORDIC_FOLD;
            cordic_step <= '0;
        end else begin
            case (cordic_state)
                CORDIC_FOLD: begin
                    cordic_state <= CORDIC_ITERATE;
                end
                CORDIC_ITERATE: begin
                    cordic_step <= cordic_step + 4'd1;
                    if (cordic_step == 4'd15) begin
                        cordic_state <= CORDIC_IDLE;
                    end
                end
                default: cordic_state <= CORDIC_IDLE;
            endcase
        end
    end

    // Load, fold and rotate the vector
    logic cordic_clk;

    clock_gate u_gate_cordic (
        .clk       (clk),
        .enable    (!start && (cordic_load || cordic_state == CORDIC_ITERATE || (cordic_state == CORDIC_FOLD && cordic_x[19]))),
        .scan_en   (scan_en),
        .gated_clk (cordic_clk)
    );

    always_ff @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_x <= '0;
            cordic_y <= '0;
            cordic_angle <= '0;
        end else if (cordic_load) begin
            cordic_x <= cordic_load_x;
            cordic_y <= cordic_load_y;
            cordic_angle <= '0;
        end else if (cordic_state == CORDIC_FOLD) begin
            cordic_x <= -cordic_x;
            cordic_y <= -cordic_y;
            cordic_angle <= 20'h80000;
        end else if (!cordic_y[19]) begin
            cordic_x <= cordic_x + shifted_y;
            cordic_y <= cordic_y - shifted_x;
            cordic_angle <= cordic_angle + 20'(atan_step);
        end else begin
            cordic_x <= cordic_x - shifted_y;
            cordic_y <= cordic_y + shifted_x;
            cordic_angle <= cordic_angle - 20'(atan_step);
        end
    end

    // Step the magnitudes and the division while the CORDIC works on angle(CB_0)
    logic [3:0] post_step;
    logic       post_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_step <= '0;
            post_busy <= 1'b0;
        end else if (start) begin
            post_busy <= 1'b0;
        end else if (seq_state == SEQ_WAIT_DONE && cordic_load) begin
            post_step <= '0;
            post_busy <= 1'b1;
        end else if (post_busy) begin
            post_step <= post_step + 4'd1;
            if (post_step == 4'd14) begin
                post_busy <= 1'b0;
            end
        end
    end

    // Take absolute values of C_+1, C_-1 and C_0 in turn
    logic signed [18:0] mag_in_re;
    logic signed [18:0] mag_in_im;

    always_comb begin
        case (post_step)
            4'd0: begin
                mag_in_re = late_acc_re;
                mag_in_im = late_acc_im;
            end
            4'd1: begin
                mag_in_re = early_acc_re;
                mag_in_im = early_acc_im;
            end
            default: begin
                mag_in_re = c0_re;
                mag_in_im = c0_im;
            end
        endcase
    end

    logic [17:0] abs_re;
    logic [17:0] abs_im;
    logic [17:0] magnitude_re_major;
    logic [17:0] magnitude_im_major;
    logic [17:0] magnitude;

    // Form both candidate sums beside the compare to keep one carry chain a cycle
    assign magnitude_re_major = abs_re + (abs_im >> 1);
    assign magnitude_im_major = abs_im + (abs_re >> 1);

    logic magnitude_clk;

    clock_gate u_gate_magnitude (
        .clk       (clk),
        .enable    (post_busy && post_step < 4'd4),
        .scan_en   (scan_en),
        .gated_clk (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            abs_re <= '0;
            abs_im <= '0;
            magnitude <= '0;
        end else begin
            abs_re <= mag_in_re[18] ? 18'(-mag_in_re) : 18'(mag_in_re);
            abs_im <= mag_in_im[18] ? 18'(-mag_in_im) : 18'(mag_in_im);
            magnitude <= (abs_re >= abs_im) ? magnitude_re_major : magnitude_im_major;
        end
    end

    // Combine magnitudes into num and den
    logic signed [19:0] numerator;
    logic signed [19:0] denominator;
    logic signed [19:0] den_final;
    logic [19:0]        num_abs;
    logic [7:0]         low_bits;
    logic signed [20:0] trial;
    logic [8:0]         quotient;
    logic               num_negative;
    logic               den_positive;
    logic [7:0]         quotient_clamped;

    assign den_final = denominator + 20'({magnitude, 1'b0});
    assign num_abs = numerator[19] ? 20'(-numerator) : 20'(numerator);
    assign trial = 21'(unsigned'(numerator)) - 21'(denominator);
    assign quotient_clamped = quotient[8] ? 8'd255 : quotient[7:0];

    // Divide 128 |num| by den, one quotient bit a step from bit 8 down, with
    // the partial remainder kept in numerator. Bit 8 set means a quotient of
    // 256 or more, which clamps to 255.
    logic numerator_clk;
    logic denominator_clk;
    logic low_bits_clk;
    logic quotient_clk;

    clock_gate u_gate_numerator (
        .clk       (clk),
        .enable    (post_busy && post_step >= 4'd2 && post_step != 4'd14),
        .scan_en   (scan_en),
        .gated_clk (numerator_clk)
    );

    clock_gate u_gate_denominator (
        .clk       (clk),
        .enable    (post_busy && post_step >= 4'd2 && post_step <= 4'd4),
        .scan_en   (scan_en),
        .gated_clk (denominator_clk)
    );

    clock_gate u_gate_low_bits (
        .clk       (clk),
        .enable    (post_busy && post_step >= 4'd4 && post_step != 4'd14),
        .scan_en   (scan_en),
        .gated_clk (low_bits_clk)
    );

    clock_gate u_gate_quotient (
        .clk       (clk),
        .enable    (post_busy && post_step >= 4'd4),
        .scan_en   (scan_en),
        .gated_clk (quotient_clk)
    );

    always_ff @(posedge numerator_clk or negedge rst_n) begin
        if (!rst_n) begin
            numerator <= '0;
        end else begin
            case (post_step)
                4'd2: numerator <= 20'(magnitude);
                4'd3: numerator <= numerator - 20'(magnitude);
                4'd4: numerator <= signed'(num_abs >> 1);
                default: numerator <= trial[20] ? {numerator[18:0], low_bits[7]} : {trial[18:0], low_bits[7]};
            endcase
        end
    end

    always_ff @(posedge denominator_clk or negedge rst_n) begin
        if (!rst_n) begin
            denominator <= '0;
        end else begin
            case (post_step)
                4'd2: denominator <= -20'(magnitude);
                4'd3: denominator <= denominator - 20'(magnitude);
                default: denominator <= den_final;
            endcase
        end
    end

    always_ff @(posedge low_bits_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_bits <= '0;
        end else if (post_step == 4'd4) begin
            low_bits <= {num_abs[0], 7'b0000000};
        end else begin
            low_bits <= low_bits << 1;
        end
    end

    always_ff @(posedge quotient_clk or negedge rst_n) begin
        if (!rst_n) begin
            quotient <= '0;
        end else begin
            case (post_step)
                4'd4: quotient <= '0;
                4'd14: begin
                    if (!den_positive) begin
                        quotient <= '0;
                    end else if (num_negative) begin
                        quotient <= -{1'b0, quotient_clamped};
                    end else begin
                        quotient <= {1'b0, quotient_clamped};
                    end
                end
                default: quotient <= {quotient[7:0], !trial[20]};
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            num_negative <= 1'b0;
            den_positive <= 1'b0;
        end else if (post_busy && post_step == 4'd4) begin
            num_negative <= numerator[19];
            den_positive <= !den_final[19] && (den_final != '0);
        end
    end

    assign tau0 = quotient;
    assign theta0 = cordic_angle;
    assign f0 = f0_q;

endmodule
