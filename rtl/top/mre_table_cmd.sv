// Table command engine. It keeps TBL_CMD and TBL_STATUS, takes or refuses
// commands and staging writes, and hands a taken command to the intake as a
// token. The command stays busy until every slice has reported that it applied
// the token.
module mre_table_cmd
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst,

  input  logic              stage_write,
  input  logic [1:0]        stage_index,
  input  logic              command_write,
  input  logic [24:0]       command_data,
  input  logic              status_write,

  output logic              busy,
  output logic [24:0]       command,
  output logic [11:0]       status,

  output logic              token_pending,
  output logic              token_taken,
  input  logic              token_sent,
  input  logic [SLICES-1:0] token_done
);

  logic              done;
  logic              refused;
  logic              incomplete;
  logic              lost;
  logic [3:0]        staged;
  logic [3:0]        needed;
  logic              complete;
  logic              refuse;
  logic              lacking;
  logic [SLICES-1:0] applied;
  logic [SLICES-1:0] applied_next;

  // Command checks
  assign needed = (command_data[2:1] == TABLE_GROUP) ? 4'b0011 : 4'b1111;
  assign complete = command_data[0] || ((staged & needed) == needed);
  assign token_taken = command_write && !busy && complete;
  assign lacking = command_write && !busy && !complete;
  assign refuse = (command_write || stage_write) && busy;

  assign applied_next = applied | token_done;

  // Command and progress
  always_ff @(posedge clk) begin
    if (core_rst) begin
      command <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      token_pending <= 1'b0;
      applied <= '0;
      staged <= '0;
    end else begin
      if (token_taken) begin
        command <= command_data;
        busy <= 1'b1;
        done <= 1'b0;
        applied <= '0;
      end else if (busy && (&applied_next)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (busy) begin
        applied <= applied_next;
      end

      if (token_taken) begin
        token_pending <= 1'b1;
      end else if (token_sent) begin
        token_pending <= 1'b0;
      end

      if (token_taken && command_data[0]) begin
        staged <= '0;
      end else if (stage_write && !busy) begin
        staged[stage_index] <= 1'b1;
      end
    end
  end

  // Sticky error bits
  // lost keeps its value through the core reset and is set there when a
  // command was still busy. It is cleared only by a write to TBL_STATUS.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      refused <= 1'b0;
      incomplete <= 1'b0;
      lost <= lost || busy;
    end else if (status_write) begin
      refused <= 1'b0;
      incomplete <= 1'b0;
      lost <= 1'b0;
    end else begin
      refused <= refused || refuse;
      incomplete <= incomplete || lacking;
    end
  end

  assign status = {staged, 3'b000, lost, incomplete, refused, done, busy};

endmodule
