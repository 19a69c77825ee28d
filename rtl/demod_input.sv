// Sample input with pin registers, frame checker and dither source.
module demod_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fe_valid,
    input  logic        fe_frame_start,
    input  logic [7:0]  fe_sensor,
    input  logic [15:0] fe_sample0,
    input  logic [15:0] fe_sample1,
    input  logic [15:0] fe_sample2,

    input  logic        accept_enable,
    input  logic        cfg_run,
    input  logic [8:0]  cfg_frame_len,

    output logic        s_valid,
    output logic [7:0]  s_sensor,
    output logic [15:0] s_sample0,
    output logic [15:0] s_sample1,
    output logic [15:0] s_sample2,
    output logic        s_fire,
    output logic        s_force,
    output logic [15:0] s_dither,

    output logic        running,
    output logic        ev_accepted,
    output logic        ev_dropped,
    output logic        ev_frame_error
);

    localparam logic [15:0] LFSR_SEED = 16'hACE1;

    // PIN REGISTERS
    logic        pin_valid;
    logic        pin_frame_start;
    logic [7:0]  pin_sensor;
    logic [15:0] pin_sample0;
    logic [15:0] pin_sample1;
    logic [15:0] pin_sample2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid       <= 1'b0;
            pin_frame_start <= 1'b0;
        end else begin
            pin_valid       <= fe_valid;
            pin_frame_start <= fe_frame_start;
        end
    end

    always_ff @(posedge clk) begin
        pin_sensor  <= fe_sensor;
        pin_sample0 <= fe_sample0;
        pin_sample1 <= fe_sample1;
        pin_sample2 <= fe_sample2;
    end

    // CHECKER STATE
    logic       synced;
    logic [8:0] expected;                  // next index of the frame
    logic [8:0] frame_length;              // L
    logic       frame_gap;
    logic [2:0] frame_number;              // f mod 8, all that fire needs
    logic [4:0] recent_valid;
    logic [7:0] recent_sensor [0:4];

    // GUARD
    // Every sample is checked, not only a frame start. An early frame start
    // after a frame that held fewer than six samples would otherwise bring
    // one of them back within five cycles.
    logic guard_hit;

    always_comb begin
        guard_hit = 1'b0;
        for (int slot = 0; slot < 5; slot++) begin
            guard_hit = guard_hit || (recent_valid[slot] && (recent_sensor[slot] == pin_sensor));
        end
    end

    // DECISION
    logic sample;
    logic frame_end;
    logic start_bad;
    logic start_accept;
    logic start_stop;
    logic next_bad;
    logic next_accept;
    logic accept;
    logic frame_error;

    assign sample       = pin_valid && accept_enable;
    assign frame_end    = expected == frame_length;
    assign start_bad    = (pin_sensor != 8'd0) || guard_hit;
    assign start_accept = sample && pin_frame_start && !start_bad && cfg_run;
    assign start_stop   = sample && pin_frame_start && !start_bad && !cfg_run;
    assign next_bad     = ({1'b0, pin_sensor} != expected) || frame_end || guard_hit;
    assign next_accept  = sample && !pin_frame_start && synced && !next_bad;
    assign accept       = start_accept || next_accept;

    assign frame_error = (sample && pin_frame_start && start_bad)
                       || (sample && !pin_frame_start && synced && next_bad)
                       || (start_accept && synced && !frame_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
        end else if (!accept_enable) begin
            synced <= 1'b0;
        end else if (start_accept) begin
            synced <= 1'b1;
        end else if (sample && (pin_frame_start || next_bad)) begin
            synced <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (!accept_enable || start_stop) begin
            running <= 1'b0;
        end else if (start_accept) begin
            running <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected     <= 9'd0;
            frame_length <= 9'd0;
            frame_gap    <= 1'b0;
            frame_number <= 3'd0;
        end else if (start_accept) begin
            expected     <= 9'd1;
            frame_length <= cfg_frame_len;
            frame_gap    <= !(synced && frame_end) || (cfg_frame_len != frame_length);
            frame_number <= frame_number + 3'd1;
        end else if (next_accept) begin
            expected <= expected + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent_valid <= 5'd0;
        end else begin
            recent_valid <= {recent_valid[3:0], accept};
        end
    end

    always_ff @(posedge clk) begin
        recent_sensor[0] <= pin_sensor;
        for (int slot = 1; slot < 5; slot++) begin
            recent_sensor[slot] <= recent_sensor[slot - 1];
        end
    end

    // DITHER
    // The output word is the state before its step, rebuilt from the stepped
    // state and the bit shifted out.
    logic [15:0] lfsr;
    logic        lfsr_dropped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr         <= LFSR_SEED;
            lfsr_dropped <= 1'b0;
        end else if (accept) begin
            lfsr         <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
            lfsr_dropped <= lfsr[15];
        end
    end

    assign s_dither = {lfsr_dropped, lfsr[15:1]};

    // SAMPLE OUTPUT
    logic [2:0] sample_frame;

    assign sample_frame = pin_frame_start ? frame_number + 3'd1 : frame_number;
    assign s_force      = frame_gap;
    assign ev_accepted  = s_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_valid        <= 1'b0;
            s_fire         <= 1'b0;
            ev_dropped     <= 1'b0;
            ev_frame_error <= 1'b0;
        end else begin
            s_valid        <= accept;
            s_fire         <= (sample_frame + pin_sensor[2:0]) == 3'd7;
            ev_dropped     <= pin_valid && !accept;
            ev_frame_error <= frame_error;
        end
    end

    always_ff @(posedge clk) begin
        s_sensor  <= pin_sensor;
        s_sample0 <= pin_sample0;
        s_sample1 <= pin_sample1;
        s_sample2 <= pin_sample2;
    end

endmodule
