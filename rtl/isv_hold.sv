// Hold buffer: message data of stages T and M, the four hold macros, the
// free-slot bitmap with its allocator, the length table and the slot-pointer RAM.
// The allocator keeps up to two free slots ready in a small queue, so stage T
// takes a slot from a register and the 256-bit search runs in a loop of its own.
module isv_hold
  import isv_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // message data from stage I to stage M
  input  logic [511:0] i_data,
  input  logic         t_load,
  input  logic         m_load,
  output logic [511:0] m_data,

  // slot pointers read in I, with the writes of T and M merged
  input  logic         i_valid,
  input  logic [6:0]   i_session,
  input  logic         t_hold,
  input  logic [6:0]   t_session,
  input  logic [2:0]   t_window_slot,
  input  logic [7:0]   t_slot,
  output logic [63:0]  t_pointers,

  // hold write in M
  input  logic         m_hold,
  input  logic [6:0]   m_session,
  input  logic [2:0]   m_window_slot,
  input  logic [7:0]   m_slot,
  input  logic [6:0]   m_len,

  // allocator
  output logic         slot_available,
  output logic [7:0]   slot_head,
  input  logic         slot_take,

  // release engine
  input  logic         read_valid,
  input  logic [7:0]   read_slot,
  input  logic         free_valid,
  input  logic [7:0]   free_slot,
  output logic [511:0] read_data,
  output logic [6:0]   read_len
);

  // data of stages T and M
  logic [511:0] t_data;

  always_ff @(posedge clk) begin
    if (t_load) begin
      t_data <= i_data;
    end
  end

  always_ff @(posedge clk) begin
    if (m_load) begin
      m_data <= t_data;
    end
  end

  // hold macros, one slot across all four
  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;

  assign ram_enable = read_valid || m_hold;
  assign ram_write = m_hold && !read_valid;
  assign ram_address = read_valid ? read_slot : m_slot;

  for (genvar i = 0; i < 4; i++) begin : g_hold_ram
    isv_ram_sp_256x128 u_ram (
      .clk          (clk),
      .enable       (ram_enable),
      .write_enable (ram_write),
      .address      (ram_address),
      .write_data   (m_data[128*i +: 128]),
      .read_data    (read_data[128*i +: 128])
    );
  end

  // length table, length - 1 of each held message
  logic [5:0] length_table [HOLD_SLOTS];

  always_ff @(posedge clk) begin
    if (m_hold) begin
      length_table[m_slot] <= 6'(m_len - 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_len <= {1'b0, length_table[read_slot]} + 7'd1;
    end
  end

  // slot-pointer RAM, one byte per window slot
  logic [63:0] pointer_read_data;
  logic [63:0] pointer_write_data;
  logic [63:0] pointer_write_mask;

  assign pointer_write_data = {8{m_slot}};
  assign pointer_write_mask = 64'hff << {m_window_slot, 3'd0};

  isv_ram_1r1w_128x64 u_pointer_ram (
    .clk           (clk),
    .read_enable   (i_valid),
    .read_address  (i_session),
    .read_data     (pointer_read_data),
    .write_enable  (m_hold),
    .write_address (m_session),
    .write_data    (pointer_write_data),
    .write_mask    (pointer_write_mask)
  );

  // The RAM read of stage I misses the write of M in the same cycle and the
  // write that T makes one cycle later, so we register both for stage T.
  logic       bypass_t;
  logic [2:0] bypass_t_window_slot;
  logic [7:0] bypass_t_slot;
  logic       bypass_m;
  logic [2:0] bypass_m_window_slot;
  logic [7:0] bypass_m_slot;

  always_ff @(posedge clk) begin
    bypass_t <= t_hold && t_session == i_session;
    bypass_t_window_slot <= t_window_slot;
    bypass_t_slot <= t_slot;
    bypass_m <= m_hold && m_session == i_session;
    bypass_m_window_slot <= m_window_slot;
    bypass_m_slot <= m_slot;
  end

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      t_pointers[8*w +: 8] = pointer_read_data[8*w +: 8];
      if (bypass_t && bypass_t_window_slot == 3'(w)) begin
        t_pointers[8*w +: 8] = bypass_t_slot;
      end else if (bypass_m && bypass_m_window_slot == 3'(w)) begin
        t_pointers[8*w +: 8] = bypass_m_slot;
      end
    end
  end

  // free-slot bitmap and the lowest free slot, found in two levels of sixteen
  logic [HOLD_SLOTS-1:0] free_map;
  logic [15:0]           group_free;
  logic [3:0]            group_lowest [16];
  logic [3:0]            lowest_group;
  logic [7:0]            lowest_slot;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = free_map[16*g +: 16] != 16'd0;
      group_lowest[g] = lowest_of_16(free_map[16*g +: 16]);
    end
  end

  assign lowest_group = lowest_of_16(group_free);
  assign lowest_slot = {lowest_group, group_lowest[lowest_group]};

  // queue of ready slots, entry 0 is the head
  logic [1:0] ready_count;
  logic [7:0] ready_slot [2];
  logic       refill;
  logic [1:0] kept;

  assign slot_available = ready_count != 2'd0;
  assign slot_head = ready_slot[0];
  assign kept = ready_count - {1'b0, slot_take};
  assign refill = group_free != 16'd0 && kept != 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= 2'd0;
    end else begin
      ready_count <= kept + {1'b0, refill};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      ready_slot[0] <= ready_slot[1];
    end
    if (refill && kept == 2'd0) begin
      ready_slot[0] <= lowest_slot;
    end
    if (refill && kept == 2'd1) begin
      ready_slot[1] <= lowest_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      if (refill) begin
        free_map[lowest_slot] <= 1'b0;
      end
      if (free_valid) begin
        free_map[free_slot] <= 1'b1;
      end
    end
  end

endmodule
