// Iterative vectoring CORDIC: the angle of (x, y) in 16 bits, 2^16 to one turn.
// A vector in the left half-plane is first turned by a quarter turn, then shifted up until it fills
// the datapath, so small sums keep their precision. Sixteen micro-rotations follow, one per cycle,
// with the angle accumulated in 18 bits and rounded at the end.
module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [12:0] x_in,
  input  logic signed [12:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE
  } state_t;

  state_t             state;
  logic [3:0]         count;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [17:0] z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [17:0] arctangent;
  logic               headroom;
  logic signed [17:0] z_rounded;

  assign x_shifted = x >>> count;
  assign y_shifted = y >>> count;
  assign headroom = (x[19:16] == {4{x[19]}}) && (y[19:16] == {4{y[19]}});
  assign arctangent = arctangent_step(count);
  assign z_rounded = z + 18'sd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            count <= '0;
            state <= NORMALIZE;
            if (!x_in[12]) begin
              x <= 20'(x_in);
              y <= 20'(y_in);
              z <= '0;
            end else if (!y_in[12]) begin
              x <= 20'(y_in);
              y <= -20'(x_in);
              z <= 18'sh10000;
            end else begin
              x <= -20'(y_in);
              y <= 20'(x_in);
              z <= -18'sh10000;
            end
          end
        end

        // A zero vector stops after fifteen shifts and reads angle zero
        NORMALIZE: begin
          if (headroom && count != 4'd15) begin
            x <= x <<< 1;
            y <= y <<< 1;
            count <= count + 4'd1;
          end else begin
            count <= '0;
            state <= ROTATE;
          end
        end

        ROTATE: begin
          if (y > 0) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + arctangent;
          end else if (y < 0) begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - arctangent;
          end
          count <= count + 4'd1;
          if (count == 4'd15) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Rounded angle, valid from done until the next start
  assign angle = z_rounded[17:2];

  // Rounded atan(2^-i) in 2^-18 of a turn
  function automatic logic signed [17:0] arctangent_step(input logic [3:0] index);
    case (index)
      4'd0:    return 18'sd32768;
      4'd1:    return 18'sd19344;
      4'd2:    return 18'sd10221;
      4'd3:    return 18'sd5188;
      4'd4:    return 18'sd2604;
      4'd5:    return 18'sd1303;
      4'd6:    return 18'sd652;
      4'd7:    return 18'sd326;
      4'd8:    return 18'sd163;
      4'd9:    return 18'sd81;
      4'd10:   return 18'sd41;
      4'd11:   return 18'sd20;
      4'd12:   return 18'sd10;
      4'd13:   return 18'sd5;
      4'd14:   return 18'sd3;
      default: return 18'sd1;
    endcase
  endfunction

endmodule
