// Counter clear of ECO 1, as the gates that go between the 1.0 counters' next-state nets and their
// flops. The request registers are read at their inverted outputs, which are what the layout has.
module eco1_counter_clear (
  input  logic csr_req_valid_n,
  input  logic csr_req_write_n,
  input  logic [7:0] csr_req_addr_n,
  input  logic [127:0] count_next,
  output logic [127:0] count_next_cleared
);

  logic clear_counters;

  assign clear_counters = !csr_req_valid_n && !csr_req_write_n && csr_req_addr_n == ~8'h08;
  assign count_next_cleared = clear_counters ? '0 : count_next;

endmodule
