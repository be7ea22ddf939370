// Single engine that writes every path bank: init sweep, config writes, notifications and aging.
module arlb_table_writer
  import arlb_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // CONFIG WRITES FROM THE INTAKE
  input  logic             cfg_entry_valid,
  input  logic [2:0]       cfg_entry_path,
  input  logic [9:0]       cfg_entry_group,
  input  entry_t           cfg_entry_data,
  output logic             cfg_entry_ready,

  // CONFIG WRITE ORDER FROM THE INTAKE
  input  logic [1:0]       config_accepted,
  input  logic             config_issued,

  // NOTIFICATIONS FROM THE LINK FIFO
  input  logic [3:0]       cong_count,
  input  cong_t            cong_entries [PEND_SLOTS-1],
  output logic             cong_pop,

  // CONFIGURATION
  input  logic             sweep_enable,
  input  logic [15:0]      sweep_interval,
  input  logic [5:0]       stale_age,
  input  logic [7:0]       default_cost,

  // PATH BANKS
  output logic [PATHS-1:0] bank_access [LANES],
  output logic             bank_we,
  output logic [7:0]       bank_row,
  output logic [63:0]      bank_wr_data [PATHS],
  input  logic [63:0]      bank_rd_data [PATHS],   // lane 0's copies

  // LANES
  output logic             writer_claim,
  output pend_t            pending [PEND_SLOTS],

  // STATUS
  output logic             init_done,
  output logic             stat_cong_applied,
  output logic             stat_cong_dropped
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    READ,
    WAIT,
    WRITE
  } state_t;

  typedef enum logic [1:0] {
    OP_CONFIG,
    OP_NOTIFY,
    OP_SWEEP
  } op_t;

  localparam int LINK_DEPTH = PEND_SLOTS - 1;

  state_t           state;
  state_t           state_next;
  op_t              op;
  logic [9:0]       op_group;
  logic [2:0]       op_path;
  logic [PATHS-1:0] op_banks;
  entry_t           op_entry;
  logic [7:0]       init_row;
  logic [63:0]      read_words [PATHS];

  logic             config_last;      // the last operation taken was a config write
  logic             other_waits;      // registered to keep the crossing count off cfg_entry_ready
  logic             head_valid;
  logic             head_dropped;
  logic             head_superseded;
  logic             take_config;
  logic             take_sweep;
  logic             take_notify;
  logic             take;

  logic [15:0]      sweep_count;
  logic [15:0]      sweep_limit;
  logic             sweep_wrap;
  logic             sweep_due;
  logic [7:0]       sweep_row;

  logic [7:0]             accepted_count;     // config writes accepted, any address
  logic [7:0]             accepted_one;
  logic [7:0]             accepted_two;
  logic [7:0]             issued_count;
  logic [7:0]             op_number;          // config writes issued ahead of the operation
  logic                   op_config_busy;
  logic [3:0]             stamped_count;
  logic [7:0]             stamp [LINK_DEPTH];
  logic [7:0]             stamp_now [LINK_DEPTH];
  logic [LINK_DEPTH-1:0]  superseded;
  logic [LINK_DEPTH-1:0]  superseded_now;

  logic [PEND_SLOTS-1:0] pending_valid;
  logic                  engine_sets_all;
  logic [9:0]            engine_group;
  logic [2:0]            engine_path;
  entry_t                engine_entry;
  logic [9:0]            queued_group [LINK_DEPTH];
  logic [2:0]            queued_path [LINK_DEPTH];
  logic [7:0]            queued_cost [LINK_DEPTH];

  // SCHEDULE
  // Operations are taken only from idle, never at the write edge of the previous one,
  // because the intake can present a config write only while writer_claim is low.
  // A config write yields once to a waiting sweep step or notification to avoid a stream
  // of config writes starving them.
  assign head_valid      = (cong_count != 4'd0);
  assign head_dropped    = head_valid & (cong_entries[0].path > 3'd5);
  assign head_superseded = head_valid & superseded[0];

  assign cfg_entry_ready = (state == IDLE) & ~(config_last & other_waits);
  assign take_config     = cfg_entry_valid & cfg_entry_ready;
  assign take_sweep      = (state == IDLE) & sweep_due & ~take_config;
  assign take_notify     = (state == IDLE) & head_valid & ~head_dropped & ~head_superseded & ~sweep_due & ~take_config;
  assign take            = take_config | take_sweep | take_notify;

  assign cong_pop = take_notify | head_dropped | head_superseded;

  always_comb begin
    state_next = state;
    case (state)
      INIT:    state_next = (init_row == 8'hFF) ? IDLE : INIT;
      IDLE:    state_next = take ? READ : IDLE;
      READ:    state_next = WAIT;
      WAIT:    state_next = WRITE;
      WRITE:   state_next = IDLE;
      default: state_next = INIT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= INIT;
      config_last  <= 1'b0;
      other_waits  <= 1'b0;
      init_row     <= '0;
      init_done    <= 1'b0;
      writer_claim <= 1'b1;
    end else begin
      state        <= state_next;
      config_last  <= take ? take_config : config_last;
      other_waits  <= sweep_due | (head_valid & ~head_dropped & ~head_superseded);
      init_row     <= init_row + {7'd0, state == INIT};
      init_done    <= (state_next != INIT);
      writer_claim <= (state_next == INIT) | (state_next == READ) | (state_next == WRITE);
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (take_config) begin
      op        <= OP_CONFIG;
      op_number <= issued_count;
      op_group  <= cfg_entry_group;
      op_path   <= cfg_entry_path;
      op_banks  <= PATHS'(1) << cfg_entry_path;
      op_entry  <= cfg_entry_data;
    end else if (take_sweep) begin
      op       <= OP_SWEEP;
      op_group <= {sweep_row, 2'b00};
      op_path  <= '0;
      op_banks <= '1;
      op_entry <= '0;
    end else if (take_notify) begin
      op            <= OP_NOTIFY;
      op_group      <= cong_entries[0].group;
      op_path       <= cong_entries[0].path;
      op_banks      <= PATHS'(1) << cong_entries[0].path;
      op_entry      <= '0;
      op_entry.cost <= cong_entries[0].cost;
    end
  end

  // BANK READ
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      if (state == WAIT && op_banks[p]) begin
        read_words[p] <= bank_rd_data[p];
      end
    end
  end

  // BANK ACCESS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_access[l] = '0;
    end
    bank_we  = 1'b0;
    bank_row = op_group[9:2];
    case (state)
      INIT: begin
        for (int l = 0; l < LANES; l++) begin
          bank_access[l] = '1;
        end
        bank_we  = 1'b1;
        bank_row = init_row;
      end
      READ: begin
        bank_access[0] = op_banks;
      end
      WRITE: begin
        for (int l = 0; l < LANES; l++) begin
          bank_access[l] = op_banks;
        end
        bank_we = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // WRITE DATA
  function automatic entry_t aged(input entry_t old, input logic [5:0] stale, input logic [7:0] cost);
    entry_t result;
    result     = old;
    result.age = (old.age == 6'd63) ? 6'd63 : old.age + 6'd1;
    if (result.age == stale) begin
      result.cost = cost;
    end
    return result;
  endfunction

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      for (int k = 0; k < 4; k++) begin
        entry_t old;
        entry_t updated;
        old     = read_words[p][16*k +: 16];
        updated = old;
        if (op == OP_SWEEP) begin
          updated = aged(old, stale_age, default_cost);
        end else if (op_group[1:0] == 2'(k)) begin
          if (op == OP_CONFIG) begin
            updated = op_entry;
          end else begin
            updated.age  = '0;
            updated.cost = op_entry.cost;
          end
        end
        if (state == INIT) begin
          updated = init_entry(p);
        end
        bank_wr_data[p][16*k +: 16] = updated;
      end
    end
  end

  // SWEEP TIMER
  assign sweep_limit = (sweep_interval < 16'd16) ? 16'd15 : sweep_interval - 16'd1;
  assign sweep_wrap  = (sweep_count >= sweep_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_due   <= 1'b0;
      sweep_row   <= '0;
    end else begin
      if (!sweep_enable || state == INIT) begin
        sweep_count <= '0;
        sweep_due   <= 1'b0;
      end else begin
        sweep_count <= sweep_wrap ? 16'd0 : sweep_count + 16'd1;
        sweep_due   <= sweep_wrap | (sweep_due & ~take_sweep);
      end
      if (take_sweep) begin
        sweep_row <= sweep_row + 8'd1;
      end
    end
  end

  // CONFIG WRITE ORDER
  // A notification that the core first sees in the synchronized count after edge e is applied
  // before every config write accepted at e - 1 or later, and after every earlier one. Each entry
  // of the FIFO is stamped with the number of config writes accepted up to e - 2. A config write
  // of the same entry whose own number is not below the stamp supersedes it: the notification
  // leaves the pending set and is popped without a write, as if applied just ahead of the write.
  // Numbers are compared modulo 256, and stamps and config writes in flight lie far closer.
  assign op_config_busy = (state == READ || state == WAIT || state == WRITE) && (op == OP_CONFIG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      accepted_one   <= '0;
      accepted_two   <= '0;
      issued_count   <= '0;
    end else begin
      accepted_count <= accepted_count + {6'd0, config_accepted};
      accepted_one   <= accepted_count;
      accepted_two   <= accepted_one;
      issued_count   <= issued_count + {7'd0, config_issued};
    end
  end

  function automatic logic not_below(input logic [7:0] number, input logic [7:0] stamp_value);
    return 8'(number - stamp_value) < 8'd128;
  endfunction

  always_comb begin
    for (int k = 0; k < LINK_DEPTH; k++) begin
      logic in_count;
      logic take_hit;
      logic op_hit;

      in_count     = 4'(k) < cong_count;
      stamp_now[k] = (4'(k) >= stamped_count) ? accepted_two : stamp[k];
      take_hit     = take_config && not_below(issued_count, stamp_now[k])
                  && cfg_entry_group == cong_entries[k].group && cfg_entry_path == cong_entries[k].path;
      op_hit       = op_config_busy && not_below(op_number, stamp_now[k])
                  && op_group == cong_entries[k].group && op_path == cong_entries[k].path;
      superseded_now[k] = in_count && (superseded[k] || take_hit || op_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamped_count <= '0;
      superseded    <= '0;
    end else begin
      stamped_count <= cong_count - {3'd0, cong_pop};
      for (int k = 0; k < LINK_DEPTH; k++) begin
        if (cong_pop) begin
          superseded[k] <= (k + 1 < LINK_DEPTH) ? superseded_now[(k + 1) % LINK_DEPTH] : 1'b0;
        end else begin
          superseded[k] <= superseded_now[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINK_DEPTH; k++) begin
      stamp[k] <= (cong_pop && k + 1 < LINK_DEPTH) ? stamp_now[(k + 1) % LINK_DEPTH] : stamp_now[k];
    end
  end

  // PENDING SET
  // Loaded from the state before the edge, so an entry moving from the FIFO head into the
  // engine is always in one of the two. Slot 0 stays valid until the edge after the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid[0] <= (state == READ || state == WAIT || state == WRITE) && (op != OP_SWEEP);
      for (int k = 0; k < LINK_DEPTH; k++) begin
        pending_valid[k+1] <= (4'(k) < cong_count) && (cong_entries[k].path <= 3'd5) && !superseded_now[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    engine_sets_all <= (op == OP_CONFIG);
    engine_group    <= op_group;
    engine_path     <= op_path;
    engine_entry    <= op_entry;
    for (int k = 0; k < LINK_DEPTH; k++) begin
      queued_group[k] <= cong_entries[k].group;
      queued_path[k]  <= cong_entries[k].path;
      queued_cost[k]  <= cong_entries[k].cost;
    end
  end

  always_comb begin
    pending[0].valid    = pending_valid[0];
    pending[0].sets_all = engine_sets_all;
    pending[0].group    = engine_group;
    pending[0].path     = engine_path;
    pending[0].entry    = engine_entry;
    for (int k = 0; k < LINK_DEPTH; k++) begin
      pending[k+1]            = '0;
      pending[k+1].valid      = pending_valid[k+1];
      pending[k+1].group      = queued_group[k];
      pending[k+1].path       = queued_path[k];
      pending[k+1].entry.cost = queued_cost[k];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_cong_applied <= 1'b0;
      stat_cong_dropped <= 1'b0;
    end else begin
      stat_cong_applied <= take_notify | head_superseded;
      stat_cong_dropped <= head_dropped;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && take_config) begin
      assert (cfg_entry_path <= 3'd5) else $error("config write of path %0d", cfg_entry_path);
    end
    for (int k = 0; k < LINK_DEPTH; k++) begin
      if (rst_n && 4'(k) < cong_count) begin
        assert (8'(issued_count - stamp_now[k] + 8'd64) < 8'd128)
          else $error("notification stamp %0d too far from config write %0d", stamp_now[k], issued_count);
      end
    end
  end

endmodule
