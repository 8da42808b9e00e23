// Event FIFO of 16 entries that takes up to two events per cycle

module isv_event_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        first_valid,
  input  logic [41:0] first_entry,
  input  logic        second_valid,
  input  logic [41:0] second_entry,
  input  logic        pop,
  output logic [41:0] head,
  output logic        head_valid,
  output logic        pending,
  output logic [1:0]  lost
);

  logic [41:0] entries [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;

  // An event that finds the FIFO full is lost, even when a pop frees an
  // entry in the same cycle.
  logic        take_first;
  logic        take_second;
  logic [41:0] lower_entry;
  logic [1:0]  arrivals;
  logic [1:0]  taken;
  logic        popped;
  logic [4:0]  count_next;

  assign head_valid  = count != 5'd0;
  assign head        = entries[read_pointer];
  assign popped      = pop && head_valid;
  assign take_first  = (first_valid || second_valid) && count != 5'd16;
  assign take_second = first_valid && second_valid && count < 5'd15;
  assign lower_entry = first_valid ? first_entry : second_entry;
  assign arrivals    = 2'(first_valid) + 2'(second_valid);
  assign taken       = 2'(take_first) + 2'(take_second);
  assign lost        = arrivals - taken;
  assign count_next  = count + 5'(taken) - 5'(popped);

  always_ff @(posedge clk) begin
    if (take_first) begin
      entries[write_pointer] <= lower_entry;
    end
    if (take_second) begin
      entries[write_pointer + 4'd1] <= second_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      pending       <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + 4'(taken);
      read_pointer  <= read_pointer + 4'(popped);
      count         <= count_next;
      pending       <= count_next != 5'd0;
    end
  end

endmodule
