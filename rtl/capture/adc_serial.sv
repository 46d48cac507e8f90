module adc_serial #(
  parameter int CHIPS = 3,
  parameter int HALF_PERIOD = 8,
  parameter int GAP = 40
) (
  input  logic                  clk_sys,
  input  logic                  rst_sys,

  input  logic [CHIPS-1:0]      request,
  input  logic [CHIPS-1:0][12:0] address,
  input  logic [CHIPS-1:0][7:0] data,
  output logic [CHIPS-1:0]      done,

  output logic                  adc_sclk,
  output logic                  adc_sdata,
  output logic [CHIPS-1:0]      adc_csb
);

  typedef enum logic [1:0] {IDLE, SHIFT, FINISH} serial_state_t;

  serial_state_t state;
  logic [$clog2(CHIPS)-1:0] owner;
  logic [22:0] shift;
  logic [4:0] bit_count;
  logic [$clog2(2*HALF_PERIOD)-1:0] phase;
  logic [$clog2(GAP+1)-1:0] gap_count;
  logic gap_over;

  // the start and the shift enable reach 24 flops each, so both are registered a cycle
  // ahead and kept in two copies, one for each half of the shift register
  logic [1:0] ready;
  logic [1:0] tick;
  logic [1:0] start;
  logic any_request;
  logic [$clog2(CHIPS)-1:0] first_chip;
  logic [22:0] frame;
  logic ready_next;
  logic tick_next;

  assign any_request = |request;

  // the port reset reaches some 60 flops, so the shift register and the control take a
  // registered copy each
  logic [1:0] reset_copy;

  for (genvar copy = 0; copy < 2; copy++) begin : reset_group
    (* keep *)
    always_ff @(posedge clk_sys)
      reset_copy[copy] <= rst_sys;
  end

  always_comb begin
    first_chip = '0;
    frame = '0;
    for (int chip = CHIPS - 1; chip >= 0; chip--)
      if (request[chip]) begin
        first_chip = chip[$clog2(CHIPS)-1:0];
        frame = {2'b00, address[chip], data[chip]};
      end
  end

  // idle with the gap over in the next cycle, and the last phase of a bit that is not the last
  assign ready_next = state == IDLE && (gap_count == 1 || (gap_over && !any_request));
  assign tick_next = state == SHIFT && phase == $bits(phase)'(2 * HALF_PERIOD - 2) && bit_count != 5'd23;

  for (genvar copy = 0; copy < 2; copy++) begin : enable_copy
    (* keep *)
    always_ff @(posedge clk_sys)
      if (reset_copy[1]) begin
        ready[copy] <= 1'b1;
        tick[copy] <= 1'b0;
      end else begin
        ready[copy] <= ready_next;
        tick[copy] <= tick_next;
      end

    assign start[copy] = ready[copy] && any_request;
  end

  // data changes with the falling clock, the adc takes it on the rising one
  always_ff @(posedge clk_sys)
    if (reset_copy[0])
      shift <= '0;
    else begin
      if (start[0])
        shift[22:12] <= frame[22:12];
      else if (tick[0])
        shift[22:12] <= shift[21:11];
      if (start[1])
        shift[11:0] <= frame[11:0];
      else if (tick[1])
        shift[11:0] <= {shift[10:0], 1'b0};
    end

  always_ff @(posedge clk_sys) begin
    if (reset_copy[1]) begin
      state <= IDLE;
      owner <= '0;
      bit_count <= '0;
      phase <= '0;
      gap_count <= '0;
      gap_over <= 1'b1;
      done <= '0;
      adc_sclk <= 1'b0;
      adc_sdata <= 1'b0;
      adc_csb <= '1;
    end else begin
      done <= '0;
      if (tick[1])
        adc_sdata <= shift[22];
      case (state)
        IDLE: begin
          phase <= '0;
          bit_count <= '0;
          if (!gap_over) begin
            gap_count <= gap_count - 1'b1;
            gap_over <= gap_count == 1;
          end else if (start[1]) begin
            owner <= first_chip;
            adc_csb <= ~(CHIPS'(1) << first_chip);
            adc_sdata <= 1'b0;
            state <= SHIFT;
          end
        end

        SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == $bits(phase)'(HALF_PERIOD - 1))
            adc_sclk <= 1'b1;
          if (phase == $bits(phase)'(2 * HALF_PERIOD - 1)) begin
            adc_sclk <= 1'b0;
            if (bit_count == 5'd23)
              state <= FINISH;
            else
              bit_count <= bit_count + 1'b1;
          end
        end

        FINISH: begin
          adc_csb <= '1;
          adc_sdata <= 1'b0;
          gap_count <= GAP[$clog2(GAP+1)-1:0];
          gap_over <= GAP == 0;
          done[owner] <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
