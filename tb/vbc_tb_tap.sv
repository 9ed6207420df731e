// IEEE 1149.1 driver for the bench, with a test clock that can be stopped
module vbc_tb_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam realtime HALF_PERIOD = 20.0;

  bit running = 1'b1;
  realtime stretch = 0;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // tck finishes its high phase and parks low while stopped
  always begin
    #(HALF_PERIOD);
    if (!tck && stretch > 0) begin
      #(stretch);
      stretch = 0;
    end
    if (running || tck) tck = ~tck;
  end

  // lengthens the next low phase, which moves every later edge against the other clocks
  task automatic stretch_low(input realtime amount);
    stretch = amount;
  endtask

  task automatic stop();
    running = 1'b0;
    wait (!tck);
  endtask

  task automatic start();
    running = 1'b1;
  endtask

  // One process clocks TMS and TDI and callers post to it, which keeps the
  // bench small: Verilator copies a timed task into every place that calls it.
  typedef enum int {MOVE, IDLE, SCAN_IR, SCAN_DR} operation_t;

  bit request_pending = 1'b0;
  operation_t request_operation;
  int request_length;
  int request_pause;
  logic [63:0] request_data;
  logic [63:0] response_data;

  task automatic post(input operation_t operation, input int length, input logic [63:0] data,
                      input int pause, output logic [63:0] result);
    request_operation = operation;
    request_length = length;
    request_data = data;
    request_pause = pause;
    request_pending = 1'b1;
    wait (!request_pending);
    result = response_data;
  endtask

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    out = tdo;
  endtask

  // A scan starts and ends in Run-Test/Idle and leaves Shift through
  // Exit1 and Update. With a pause position it also leaves Shift after that
  // bit, rests in Pause for a few cycles and comes back through Exit2.
  localparam int PAUSE_CYCLES = 3;

  // rising edge that entered Exit1-IR or Exit1-DR in the last scan
  realtime exit1_time = 0;

  always begin
    bit out;
    bit pause_here;

    wait (request_pending);
    response_data = '0;
    case (request_operation)
      MOVE: step(request_data[0], 1'b0, out);
      IDLE: for (int i = 0; i < request_length; i++) step(1'b0, 1'b0, out);
      default: begin
        step(1'b1, 1'b0, out);
        if (request_operation == SCAN_IR) step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        for (int i = 0; i < request_length; i++) begin
          pause_here = (i == request_pause) && (i < request_length - 1);
          step(i == request_length - 1 || pause_here, request_data[i], out);
          response_data[i] = out;
          if (pause_here) begin
            for (int j = 0; j < PAUSE_CYCLES; j++) step(1'b0, 1'b0, out);
            step(1'b1, 1'b0, out);
            step(1'b0, 1'b0, out);
          end
        end
        exit1_time = $realtime;
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
      end
    endcase
    request_pending = 1'b0;
  end

  task automatic move(input bit mode);
    logic [63:0] result;
    post(MOVE, 1, 64'(mode), -1, result);
  endtask

  task automatic idle(input int cycles);
    logic [63:0] result;
    post(IDLE, cycles, 64'h0, -1, result);
  endtask

  // From Run-Test/Idle. A pause of -1 shifts straight through.
  task automatic scan_ir_paused(input logic [3:0] code, input int pause, output logic [3:0] captured);
    logic [63:0] result;
    post(SCAN_IR, 4, 64'(code), pause, result);
    captured = result[3:0];
  endtask

  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    scan_ir_paused(code, -1, captured);
  endtask

  task automatic scan_dr_paused(input int length, input logic [63:0] data_in, input int pause,
                                output logic [63:0] data_out);
    post(SCAN_DR, length, data_in, pause, data_out);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan_dr_paused(length, data_in, -1, data_out);
  endtask

endmodule
