// Bank macro arbiter

module llc_bank_arbiter (
  input  logic op_read_request,
  input  logic invalidate_request,
  input  logic init_request,
  input  logic tag_taken_by_op,
  input  logic write_forced,
  input  logic write_candidate,
  input  logic head_valid,
  input  logic head_wants_read,
  input  logic hit_read_previous,
  input  logic [1:0] line_free,
  input  logic search_available,
  input  logic [1:0] deferral_count,
  input  logic tag_stage_valid,
  output logic tag_op_read,
  output logic tag_invalidate,
  output logic tag_init,
  output logic line_write,
  output logic hit_read,
  output logic hit_register,
  output logic head_pop,
  output logic search_admit
);

  logic hit_allowed;
  logic [2:0] deferral_after;

  // Give operations the tag macros in their fixed cycles
  assign tag_op_read = op_read_request;
  assign tag_invalidate = invalidate_request && !op_read_request;
  assign tag_init = init_request && !op_read_request && !invalidate_request;

  // Order the data macros. Every input here comes straight from flip-flops,
  // so that the macro controls settle early enough to cross the macro band.
  // Leave a cycle between hit reads. The second line's SEND could not be
  // granted at its status, since the first line's beats hold the way's dout
  // port then, and a SEND that misses its status waits for a later grant.
  assign hit_allowed = !op_read_request && !(write_forced && !tag_taken_by_op) && !hit_read_previous;
  assign hit_read = hit_allowed && head_wants_read && (|line_free);
  assign hit_register = !line_free[0];
  assign line_write = write_candidate && !hit_read;

  // Retire the head of the deferral queue
  assign head_pop = head_valid && (!head_wants_read || hit_read);

  // Admit a search when the deferral queue keeps room for it and the one ahead
  assign deferral_after = {1'b0, deferral_count} + {2'b00, tag_stage_valid} - {2'b00, head_pop};
  assign search_admit = search_available && !tag_taken_by_op && !line_write && (deferral_after <= 3'd1);

endmodule
