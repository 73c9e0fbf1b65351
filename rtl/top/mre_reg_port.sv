// Register port, reg_clk side. A request at the pins is launched once the
// previous answer has fallen: address, data and write flag are loaded into
// holding flops, the tag flips and the internal request rises, and all of them
// stay unchanged until an answer with the same tag is seen. The answer's tag
// and read data are held by the core, so they are sampled only behind the
// synchronized answer and only while the core is seen out of reset.
module mre_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_tag,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,

  input  logic        core_rst,
  input  logic        answer,
  input  logic        answer_tag,
  input  logic [31:0] answer_data
);

  logic request_pin;
  logic answer_seen;
  logic core_in_reset;
  logic launch;
  logic answer_taken;

  // Crossings from the core
  mre_sync u_answer_sync (
    .clk (reg_clk),
    .d   (answer),
    .q   (answer_seen)
  );

  mre_sync u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // Handshake
  assign launch = request_pin && !request && !reg_ack && !answer_seen;
  assign answer_taken = request && answer_seen && !core_in_reset && (answer_tag == request_tag);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request_pin <= 1'b0;
      request <= 1'b0;
      request_tag <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_pin <= reg_req;
      if (launch) begin
        request <= 1'b1;
        request_tag <= !request_tag;
      end else if (answer_taken) begin
        request <= 1'b0;
      end
      if (answer_taken) begin
        reg_ack <= 1'b1;
        reg_rdata <= answer_data;
      end else if (reg_ack && !request_pin) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // The holding flops have no reset. They change only at a launch, which a
  // register-port reset delays by several reg_clk cycles, so the core never
  // sees them move while it may still be capturing an abandoned request.
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      hold_write <= reg_wr;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

endmodule
