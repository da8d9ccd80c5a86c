// Lane buffer

module lane_buffer
  import lane_pkg::*;
#(
  parameter int DELAY_A = 185,
  parameter int DELAY_B = 208
) (
  input  logic  clk_core,
  input  logic  rst_core_n,
  input  slot_t write_slot,
  output slot_t read_slot_a,
  output slot_t read_slot_b
);

  localparam logic [7:0] OFFSET_A = 8'(DELAY_A);
  localparam logic [7:0] OFFSET_B = 8'(DELAY_B);

  logic [7:0]       write_index;
  logic [7:0]       fill;
  logic [7:0]       index_a;
  logic [7:0]       index_b;
  logic [1:0][6:0]  read_address;
  logic [1:0][63:0] read_data;

  logic             bank_a;
  logic             ready_a;
  logic             ready_b;

  // Count the write slot and both read slots, D_A and D_B behind it, so
  // the macro addresses come straight from flops.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_index <= 8'd0;
      index_a     <= 8'd0 - OFFSET_A;
      index_b     <= 8'd0 - OFFSET_B;
      fill        <= 8'd0;
    end else begin
      write_index <= write_index + 8'd1;
      index_a     <= index_a + 8'd1;
      index_b     <= index_b + 8'd1;
      if (fill != 8'hFF) begin
        fill <= fill + 8'd1;
      end
    end
  end

  // Route the read addresses. Read B always shares a bank with the write,
  // read A takes the other bank, because D_B - D_A is odd.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_address[bank] = (index_b[0] == 1'(bank)) ? index_b[7:1] : index_a[7:1];
    end
  end

  // instantiate the two banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_1r1w_128x64 u_sram (
      .clk           (clk_core),
      .write_enable  (write_index[0] == 1'(bank)),
      .write_address (write_index[7:1]),
      .write_data    (write_slot),
      .read_enable   (1'b1),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank])
    );
  end

  // Track the bank and fill state of each read for one cycle. A slot not
  // written since reset reads as empty.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bank_a  <= 1'b0;
      ready_a <= 1'b0;
      ready_b <= 1'b0;
    end else begin
      bank_a  <= index_a[0];
      ready_a <= (fill >= OFFSET_A);
      ready_b <= (fill >= OFFSET_B);
    end
  end

  // select the bank into the read registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_slot_a <= '0;
      read_slot_b <= '0;
    end else begin
      read_slot_a <= ready_a ? slot_t'(read_data[bank_a]) : '0;
      read_slot_b <= ready_b ? slot_t'(read_data[!bank_a]) : '0;
    end
  end

endmodule
