// Merge of the pending path-bank writes into one lane's six candidates.
module arlb_forward
  import arlb_pkg::*;
(
  input  logic [9:0] group,
  input  entry_t     read_entry [PATHS],
  input  pend_t      pending    [PEND_SLOTS],
  output entry_t     merged     [PATHS]
);

  logic [PEND_SLOTS-1:0] group_hit;

  always_comb begin
    for (int i = 0; i < PEND_SLOTS; i++) begin
      group_hit[i] = pending[i].valid & (pending[i].group == group);
    end
  end

  // FIELD SELECT PER PATH
  // Valid and minimal come from the newest config write among the hits, not from the newest
  // hit, so that a later notification never hides them.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [PEND_SLOTS-1:0] hit;
      logic [PEND_SLOTS-1:0] config_hit;
      logic [PEND_SLOTS-1:0] newest;
      logic [PEND_SLOTS-1:0] newest_config;
      logic [13:0]           cost_age;
      logic [1:0]            valid_minimal;

      for (int i = 0; i < PEND_SLOTS; i++) begin
        hit[i]        = group_hit[i] & (pending[i].path == 3'(p));
        config_hit[i] = hit[i] & pending[i].sets_all;
      end

      for (int i = 0; i < PEND_SLOTS; i++) begin
        newest[i]        = hit[i] & ~|(hit >> (i + 1));
        newest_config[i] = config_hit[i] & ~|(config_hit >> (i + 1));
      end

      cost_age      = '0;
      valid_minimal = '0;
      for (int i = 0; i < PEND_SLOTS; i++) begin
        cost_age      = cost_age | ({14{newest[i]}} & {pending[i].entry.age, pending[i].entry.cost});
        valid_minimal = valid_minimal | ({2{newest_config[i]}} & {pending[i].entry.valid, pending[i].entry.minimal});
      end

      merged[p] = read_entry[p];
      if (|hit) begin
        {merged[p].age, merged[p].cost} = cost_age;
      end
      if (|config_hit) begin
        {merged[p].valid, merged[p].minimal} = valid_minimal;
      end
    end
  end

endmodule
