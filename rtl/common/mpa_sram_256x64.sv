// 256x64 SRAM wrapper

module mpa_sram_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic read,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic read_taken;
  logic macro_clk;

  // Clock the macro only in cycles that read or write it. Its clock pin
  // takes the same energy on every edge, selected or not.
  mpa_clock_gate u_gate (
    .clk         (clk),
    .enable      (read || write),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (read || write)
  );

  // mark the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read && !write;
    end
  end

  // Register read data next to the macro. It holds until the next read, since the
  // macro's output is undefined after a cycle without one.
  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_data <= macro_data;
    end
  end

endmodule
