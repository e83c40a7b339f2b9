// Joint pilot-phase estimator of the four subcarriers
//
// A pilot report of the reference subcarrier starts an event, and a one-hot step register walks it
// through a fixed schedule of 35 cycles. The eight products q[s,p] and the eight combine terms share
// one complex multiplier each, the offset sums O[s,p] are updated against their history memories,
// and one CORDIC turns C_n and the eight previous offsets into theta and phi. Events are at least
// 16 cycles apart, so two of them overlap only where their steps use different resources.
module cpr_joint_estimator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Pilot reports
    input  logic [3:0]       report_valid,
    input  logic [3:0][8:0]  report_index,
    input  logic [3:0][15:0] report_x,
    input  logic [3:0][15:0] report_y,
    input  logic [3:0][1:0]  report_epoch,

    // Configuration snapshot
    input  logic             cfg_enable,
    input  logic [3:0]       cfg_mask,
    input  logic [5:0]       cfg_wo_minus1,
    input  logic [1:0]       cfg_epoch,

    // Pilot sequence reader
    output logic             sequence_read,
    output logic [8:0]       sequence_index,
    input  logic [15:0]      sequence_signs,

    // Offset history memories
    output logic             history_read_enable,
    output logic [5:0]       history_read_address,
    input  logic [63:0]      history_x_read_data,
    input  logic [63:0]      history_y_read_data,
    output logic             history_write_enable,
    output logic [5:0]       history_write_address,
    output logic [63:0]      history_x_write_data,
    output logic [63:0]      history_y_write_data,

    // Status
    output logic             stat_phase_valid,
    output logic             stat_phase_lost,
    output logic [23:0]      stat_theta,
    output logic             stat_pilot_mismatch,

    // Phase message for the previous interval, its anchors and slopes delivered slot by slot
    output logic [7:0]       message_load,
    output logic [15:0]      message_anchor,
    output logic [15:0]      message_slope,
    output logic             message_valid,
    output logic [3:0]       message_mask,
    output logic [8:0]       message_index
);

    // Slots k = 4*p + s: subcarriers 0 to 3 of X, then of Y
    localparam int SLOTS = 8;
    localparam int MINIMUM_SPACING = 16;
    localparam int ACCUMULATOR_WIDTH = 28;
    localparam int CORDIC_LATENCY = 13;

    // Schedule, in steps after the event registers load
    localparam int READ_STEP = 0;
    localparam int MULTIPLY_STEP = 1;
    localparam int PRODUCT_STEP = MULTIPLY_STEP + 2;
    localparam int TERM_STEP = PRODUCT_STEP + 1;
    localparam int HISTORY_READ_STEP = PRODUCT_STEP + SLOTS - 1;
    localparam int THETA_INPUT_STEP = TERM_STEP + SLOTS;
    localparam int OFFSET_STEP = THETA_INPUT_STEP + 1;
    localparam int THETA_STEP = THETA_INPUT_STEP + CORDIC_LATENCY;
    localparam int ANCHOR_STEP = THETA_STEP + 1;
    localparam int MESSAGE_STEP = ANCHOR_STEP + SLOTS;
    localparam int STEPS = MESSAGE_STEP + 1;

    // Lowest enabled subcarrier; bit 3 is not looked at, since an empty mask has no reference.
    function automatic logic [1:0] lowest(input logic [2:0] mask);
        if (mask[0])
            return 2'd0;
        else if (mask[1])
            return 2'd1;
        else if (mask[2])
            return 2'd2;
        else
            return 2'd3;
    endfunction

    // Event decision
    logic [3:0] active_mask;
    logic [5:0] active_wo_minus1;
    logic       clear_pending;
    logic [6:0] fill;
    logic [5:0] write_pointer;
    logic [4:0] spacing;

    logic [3:0] pending_mask;
    logic [3:0] epoch_mask [4];
    logic [5:0] epoch_wo_minus1 [4];
    logic [3:0] epoch_is_ref [4];
    logic [3:0] epoch_changed;
    logic [3:0] candidate;
    logic [1:0] frame_epoch;
    logic [3:0] frame_mask;
    logic [5:0] frame_wo_minus1;
    logic       apply;
    logic [3:0] event_mask;
    logic [5:0] event_wo_minus1;
    logic [1:0] event_ref;
    logic [8:0] event_index;
    logic       trigger;
    logic       accept;
    logic [3:0] used;
    logic       restart;
    logic [6:0] fill_before;
    logic [6:0] fill_increment;
    logic [6:0] window;

    assign pending_mask = cfg_enable ? cfg_mask : 4'b0000;

    // The partitions take the latest snapshot at each frame start and carry its epoch in their
    // reports, so a frame may run on an older snapshot than the latest. The estimator keeps the
    // mask and W_o of the last snapshot of each epoch, entered one cycle after the snapshot, as
    // the partitions' copy is, and cleared by a dsp reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int e = 0; e < 4; e++) begin
                epoch_mask[e] <= 4'b0000;
                epoch_wo_minus1[e] <= 6'd0;
            end
        end else begin
            epoch_mask[cfg_epoch] <= pending_mask;
            epoch_wo_minus1[cfg_epoch] <= cfg_wo_minus1;
        end
    end

    // Per epoch, from registers alone: which subcarrier is the reference of that snapshot, and
    // whether the snapshot differs from the active configuration
    always_comb begin
        for (int e = 0; e < 4; e++) begin
            for (int s = 0; s < 4; s++) begin
                epoch_is_ref[e][s] = (epoch_mask[e] != 4'b0000) && (lowest(epoch_mask[e][2:0]) == 2'(s));
            end
            epoch_changed[e] = (epoch_mask[e] != active_mask) || (epoch_wo_minus1[e] != active_wo_minus1);
        end
    end

    // A configuration takes effect at pilot 0 of each frame that runs on it: at a report of index
    // 0 from the subcarrier that is the reference of the snapshot named by the report's epoch. The
    // partitions of one frame carry one epoch; should they differ, the lowest such subcarrier wins.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            candidate[s] = report_valid[s] && (report_index[s] == 9'd0) && epoch_is_ref[report_epoch[s]][s];
        end
        if (candidate[0])
            frame_epoch = report_epoch[0];
        else if (candidate[1])
            frame_epoch = report_epoch[1];
        else if (candidate[2])
            frame_epoch = report_epoch[2];
        else
            frame_epoch = report_epoch[3];
    end

    assign frame_mask = epoch_mask[frame_epoch];
    assign frame_wo_minus1 = epoch_wo_minus1[frame_epoch];
    assign apply = (candidate != 4'b0000) && epoch_changed[frame_epoch];

    assign event_mask = apply ? frame_mask : active_mask;
    assign event_wo_minus1 = apply ? frame_wo_minus1 : active_wo_minus1;
    assign event_ref = lowest(event_mask[2:0]);
    assign event_index = report_index[event_ref];
    assign trigger = (event_mask != 4'b0000) && report_valid[event_ref];
    assign accept = trigger && (spacing == 5'(MINIMUM_SPACING));

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            used[s] = event_mask[s] && report_valid[s] && (report_index[s] == event_index);
        end
    end

    assign restart = apply || clear_pending;
    assign fill_before = restart ? 7'd0 : fill;
    assign fill_increment = fill_before + 7'd1;
    assign window = {1'b0, event_wo_minus1} + 7'd1;

    // Event clock
    logic [STEPS-1:0] step;
    logic             gate_enable;
    logic             event_clk;

    assign gate_enable = trigger || (step != '0) || !rst_n;

    cpr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (event_clk)
    );

    // Spacing and mismatch, on the free clock
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spacing <= 5'(MINIMUM_SPACING);
            stat_pilot_mismatch <= 1'b0;
        end else begin
            if (trigger)
                spacing <= 5'd1;
            else if (spacing != 5'(MINIMUM_SPACING))
                spacing <= spacing + 5'd1;
            stat_pilot_mismatch <= accept && ((event_mask & ~used) != 4'b0000);
        end
    end

    // Active configuration and window fill
    always_ff @(posedge event_clk) begin
        if (!rst_n) begin
            active_mask <= 4'b0000;
            active_wo_minus1 <= 6'd0;
            clear_pending <= 1'b1;
            fill <= 7'd0;
            write_pointer <= 6'd0;
            step <= '0;
        end else begin
            step <= {step[STEPS-2:0], accept};
            if (apply) begin
                active_mask <= frame_mask;
                active_wo_minus1 <= frame_wo_minus1;
            end
            if (accept) begin
                clear_pending <= 1'b0;
                fill <= (fill_increment > window) ? window : fill_increment;
                write_pointer <= write_pointer + 6'd1;
            end else if (apply) begin
                clear_pending <= 1'b1;
            end
        end
    end

    // Event registers
    logic [15:0] event_x [SLOTS];
    logic [15:0] event_x_ref;
    logic [1:0]  event_ref_q;
    logic [8:0]  event_index_q;
    logic [3:0]  event_mask_q;
    logic [5:0]  event_read_address;
    logic [5:0]  event_write_address;
    logic        event_restart;
    logic        event_subtract;
    logic        event_theta_valid;

    // The event registers move only when an event is accepted, which opens the event clock too,
    // so they have a gate of their own on the free clock.
    logic accept_clk;

    cpr_clock_gate u_accept_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (accept_clk)
    );

    // Subcarriers without a matching report enter as zero, so their products vanish.
    always_ff @(posedge accept_clk) begin
        for (int s = 0; s < 4; s++) begin
            event_x[s] <= used[s] ? report_x[s] : 16'd0;
            event_x[4+s] <= used[s] ? report_y[s] : 16'd0;
        end
        event_x_ref <= report_x[event_ref];
        event_ref_q <= event_ref;
        event_index_q <= event_index;
        event_mask_q <= event_mask;
        event_read_address <= write_pointer - window[5:0];
        event_write_address <= write_pointer;
        event_restart <= restart;
        event_subtract <= fill_before >= window;
        event_theta_valid <= fill_before != 7'd0;
    end

    // Late copies of the event flags, for the steps after the next event may have started
    logic       late_restart;
    logic       late_subtract;
    logic       late_theta_valid;
    logic [8:0] late_index;
    logic [3:0] late_mask;

    always_ff @(posedge event_clk) begin
        if (step[THETA_INPUT_STEP]) begin
            late_restart <= event_restart;
            late_subtract <= event_subtract;
            late_theta_valid <= event_theta_valid;
            late_index <= event_index_q;
            late_mask <= event_mask_q;
        end
    end

    // Pilot sequence read
    assign sequence_read = step[READ_STEP];
    assign sequence_index = event_index_q;

    // Operands of both multipliers. We multiply the received pilot x rather than z = x * conj(b)
    // and apply b afterwards, which gives the same integers with 8-bit operands, and lets the
    // multipliers start before the pilot sequence word has been read.
    logic signed [13:0] offset_re [SLOTS];
    logic signed [13:0] offset_im [SLOTS];
    logic [15:0]        operand_x;
    logic [13:0]        operand_offset_re;
    logic [13:0]        operand_offset_im;

    always_comb begin
        operand_x = 16'd0;
        operand_offset_re = 14'd0;
        operand_offset_im = 14'd0;
        for (int k = 0; k < SLOTS; k++) begin
            if (step[MULTIPLY_STEP+k]) begin
                operand_x = operand_x | event_x[k];
                operand_offset_re = operand_offset_re | offset_re[k];
                operand_offset_im = operand_offset_im | offset_im[k];
            end
        end
    end

    logic signed [16:0] pair_re;
    logic signed [16:0] pair_im;
    logic signed [22:0] combine_re;
    logic signed [22:0] combine_im;

    cpr_complex_multiplier #(
        .A_WIDTH (8),
        .B_WIDTH (8)
    ) u_pair_multiplier (
        .clk  (event_clk),
        .a_re (operand_x[15:8]),
        .a_im (operand_x[7:0]),
        .b_re (event_x_ref[15:8]),
        .b_im (event_x_ref[7:0]),
        .p_re (pair_re),
        .p_im (pair_im)
    );

    cpr_complex_multiplier #(
        .A_WIDTH (8),
        .B_WIDTH (14)
    ) u_combine_multiplier (
        .clk  (event_clk),
        .a_re (operand_x[15:8]),
        .a_im (operand_x[7:0]),
        .b_re (operand_offset_re),
        .b_im (operand_offset_im),
        .p_re (combine_re),
        .p_im (combine_im)
    );

    // Pilot signs of the product leaving the multipliers (bit 0: I is -1, bit 1: Q is -1)
    logic [1:0] signs;
    logic [1:0] ref_signs;

    always_comb begin
        signs = 2'b00;
        for (int k = 0; k < SLOTS; k++) begin
            if (step[PRODUCT_STEP+k])
                signs = signs | sequence_signs[2*(2*(k%4) + k/4) +: 2];
        end
    end

    assign ref_signs = sequence_signs[4*event_ref_q +: 2];

    // q = 2 * (x[s,p] * conj(x[ref,X])) * (conj(b[s,p]) * b[ref,X]), a multiple of a quarter turn
    logic               quarter_turn;
    logic               pair_negate_re;
    logic               pair_negate_im;
    logic signed [17:0] turned_re;
    logic signed [17:0] turned_im;
    logic signed [17:0] rounded_re;
    logic signed [17:0] rounded_im;
    logic [7:0]         q8_re;
    logic [7:0]         q8_im;

    assign quarter_turn = (signs[0] ^ ref_signs[0]) != (signs[1] ^ ref_signs[1]);
    assign pair_negate_re = quarter_turn ? !(signs[0] ^ ref_signs[1]) : (signs[0] ^ ref_signs[0]);
    assign pair_negate_im = quarter_turn ? (signs[0] ^ ref_signs[1]) : (signs[0] ^ ref_signs[0]);

    always_comb begin
        turned_re = quarter_turn ? 18'(pair_im) : 18'(pair_re);
        turned_im = quarter_turn ? 18'(pair_re) : 18'(pair_im);
        if (pair_negate_re)
            turned_re = -turned_re;
        if (pair_negate_im)
            turned_im = -turned_im;
    end

    // sat8((2t + 64) >> 7) equals sat8((t + 32) >> 6)
    function automatic logic [7:0] saturate(input logic signed [17:0] value);
        if (value > 18'sd127)
            return 8'h7f;
        else if (value < -18'sd128)
            return 8'h80;
        else
            return value[7:0];
    endfunction

    assign rounded_re = (turned_re + 18'sd32) >>> 6;
    assign rounded_im = (turned_im + 18'sd32) >>> 6;
    assign q8_re = saturate(rounded_re);
    assign q8_im = saturate(rounded_im);

    // The q8 words queue up in slot order and leave from the head for the offset update. The next
    // event may start filling the tail in the same step as the last word of this one leaves.
    logic [15:0] q8 [SLOTS];
    logic        q8_shift;

    assign q8_shift = (step[PRODUCT_STEP+SLOTS-1:PRODUCT_STEP] != '0) || (step[OFFSET_STEP+SLOTS-1:OFFSET_STEP] != '0);

    always_ff @(posedge event_clk) begin
        if (q8_shift) begin
            for (int k = 0; k < SLOTS - 1; k++) begin
                q8[k] <= q8[k+1];
            end
            q8[SLOTS-1] <= {q8_re, q8_im};
        end
    end

    // C_n accumulation, z * conj(O) = conj(b) * (x * conj(O)), with the term registered first
    logic signed [23:0]                  combine_re_ext;
    logic signed [23:0]                  combine_im_ext;
    logic signed [23:0]                  term_re;
    logic signed [23:0]                  term_im;
    logic signed [ACCUMULATOR_WIDTH-1:0] joint_re;
    logic signed [ACCUMULATOR_WIDTH-1:0] joint_im;

    assign combine_re_ext = 24'(combine_re);
    assign combine_im_ext = 24'(combine_im);

    always_ff @(posedge event_clk) begin
        term_re <= (signs[0] ? -combine_re_ext : combine_re_ext) + (signs[1] ? -combine_im_ext : combine_im_ext);
        term_im <= (signs[0] ? -combine_im_ext : combine_im_ext) + (signs[1] ? combine_re_ext : -combine_re_ext);
    end

    always_ff @(posedge event_clk) begin
        if (step[TERM_STEP]) begin
            joint_re <= ACCUMULATOR_WIDTH'(term_re);
            joint_im <= ACCUMULATOR_WIDTH'(term_im);
        end else if (step[TERM_STEP+SLOTS-1:TERM_STEP+1] != '0) begin
            joint_re <= joint_re + ACCUMULATOR_WIDTH'(term_re);
            joint_im <= joint_im + ACCUMULATOR_WIDTH'(term_im);
        end
    end

    // Offset history, read before the same event writes, which matters when W_o is 64
    logic [63:0] history_x_old;
    logic [63:0] history_y_old;

    assign history_read_enable = step[HISTORY_READ_STEP];
    assign history_read_address = event_read_address;
    assign history_write_enable = step[THETA_INPUT_STEP];
    assign history_write_address = event_write_address;
    assign history_x_write_data = {q8[3], q8[2], q8[1], q8[0]};
    assign history_y_write_data = {q8[7], q8[6], q8[5], q8[4]};

    // Taken in one step of an event, which opens the event clock too
    logic history_clk;

    cpr_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (step[HISTORY_READ_STEP+1]),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
        history_x_old <= history_x_read_data;
        history_y_old <= history_y_read_data;
    end

    // Offset update, one slot per step, in the step where the CORDIC takes the previous value
    logic [15:0]        update_old;
    logic signed [13:0] update_re;
    logic signed [13:0] update_im;
    logic signed [13:0] updated_re;
    logic signed [13:0] updated_im;
    logic signed [13:0] new_re;
    logic signed [13:0] new_im;
    logic signed [13:0] old_re;
    logic signed [13:0] old_im;

    always_comb begin
        update_old = 16'd0;
        update_re = 14'd0;
        update_im = 14'd0;
        for (int k = 0; k < SLOTS; k++) begin
            if (step[OFFSET_STEP+k]) begin
                update_old = update_old | (k < 4 ? history_x_old[16*(k%4) +: 16] : history_y_old[16*(k%4) +: 16]);
                update_re = update_re | offset_re[k];
                update_im = update_im | offset_im[k];
            end
        end
    end

    assign new_re = 14'(signed'(q8[0][15:8]));
    assign new_im = 14'(signed'(q8[0][7:0]));
    assign old_re = late_subtract ? 14'(signed'(update_old[15:8])) : 14'sd0;
    assign old_im = late_subtract ? 14'(signed'(update_old[7:0])) : 14'sd0;
    assign updated_re = late_restart ? new_re : update_re + new_re - old_re;
    assign updated_im = late_restart ? new_im : update_im + new_im - old_im;

    // One slot is updated in each offset step, so each slot has a gate of its own on the free
    // clock; its step opens the event clock too.
    for (genvar k = 0; k < SLOTS; k++) begin : g_offset_slot
        logic               slot_clk;
        logic signed [13:0] slot_re;
        logic signed [13:0] slot_im;

        cpr_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (step[OFFSET_STEP+k]),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_re <= updated_re;
            slot_im <= updated_im;
        end

        assign offset_re[k] = slot_re;
        assign offset_im[k] = slot_im;
    end

    // CORDIC feed: C_n first, then the previous offsets scaled by 2^14
    logic signed [ACCUMULATOR_WIDTH-1:0] cordic_x;
    logic signed [ACCUMULATOR_WIDTH-1:0] cordic_y;
    logic [15:0]                         cordic_angle;

    always_comb begin
        if (step[THETA_INPUT_STEP]) begin
            cordic_x = joint_re;
            cordic_y = joint_im;
        end else begin
            cordic_x = {update_re, 14'd0};
            cordic_y = {update_im, 14'd0};
        end
    end

    // Only the joint vector and the eight offsets give angles that are used, at the theta step and
    // the anchor steps; the CORDIC holds in the other slots. Those steps open the event clock too.
    logic cordic_valid;

    assign cordic_valid = step[THETA_INPUT_STEP] || (step[OFFSET_STEP+SLOTS-1:OFFSET_STEP] != '0);

    cpr_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (cordic_valid),
        .in_x      (cordic_x),
        .in_y      (cordic_y),
        .angle     (cordic_angle)
    );

    // Unwrap and message decision
    logic [23:0] theta;
    logic        theta_have;
    logic [15:0] theta_step;
    logic [8:0]  anchor_index;
    logic        anchor_have;
    logic        anchor_update;
    logic        message_send;

    assign theta_step = cordic_angle - theta[15:0];

    always_ff @(posedge event_clk) begin
        if (!rst_n) begin
            theta <= 24'd0;
            theta_have <= 1'b0;
            anchor_have <= 1'b0;
            anchor_update <= 1'b0;
            message_send <= 1'b0;
        end else if (step[THETA_STEP]) begin
            if (late_theta_valid) begin
                if (theta_have)
                    theta <= theta + 24'(signed'(theta_step));
                else
                    theta <= {8'd0, cordic_angle};
            end
            theta_have <= late_theta_valid;
            anchor_have <= late_theta_valid;
            anchor_update <= late_theta_valid;
            message_send <= late_theta_valid && anchor_have && (late_index == anchor_index + 9'd1);
        end
    end

    always_ff @(posedge event_clk) begin
        if (step[THETA_STEP]) begin
            if (late_theta_valid)
                anchor_index <= late_index;
            message_index <= anchor_index;
            message_mask <= late_mask;
        end
    end

    assign stat_theta = theta;
    assign stat_phase_valid = theta_have;
    // STATUS bit 10: the cycle before phase valid falls, the last in which it reads 1
    assign stat_phase_lost = step[THETA_STEP] & theta_have & ~late_theta_valid;

    // Anchors rotate through the head once per event, the new anchor entering at the tail.
    logic [15:0] anchor [SLOTS];
    logic [15:0] anchor_new;

    assign anchor_new = theta[15:0] + cordic_angle;

    // The anchors move in half of an event's steps at most
    logic anchor_shift;
    logic anchor_clk;

    assign anchor_shift = anchor_update && (step[ANCHOR_STEP+SLOTS-1:ANCHOR_STEP] != '0);

    cpr_clock_gate u_anchor_gate (
        .clk         (clk),
        .enable      (anchor_shift),
        .test_enable (scan_en),
        .gated_clk   (anchor_clk)
    );

    always_ff @(posedge anchor_clk) begin
        for (int k = 0; k < SLOTS - 1; k++) begin
            anchor[k] <= anchor[k+1];
        end
        anchor[SLOTS-1] <= anchor_new;
    end

    // Message, sent only when the previous anchors belong to the previous pilot
    assign message_anchor = anchor[0];
    assign message_slope = anchor_new - anchor[0];
    assign message_load = (anchor_update && message_send) ? step[ANCHOR_STEP+SLOTS-1:ANCHOR_STEP] : 8'd0;
    assign message_valid = step[MESSAGE_STEP] && message_send;

endmodule
