module lock_engine #(
  parameter int N_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sel,
  input  logic        write,
  input  logic [11:2] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        err,

  input  logic [3:0]       lck_valid,
  input  logic [3:0][15:0] lck_mean,
  input  logic [3:0]       lck_sat,
  output logic [3:0]       lck_ack,
  output logic [3:0][31:0] lck_centre,
  output logic [3:0][1:0]  lck_boost,
  output logic [3:0][15:0] lck_ul,
  output logic [3:0][15:0] lck_ll,

  output logic [3:0]       engine_own,
  output logic [3:0]       engine_req,
  output logic [3:0]       engine_write,
  output logic [3:0][9:0]  engine_addr,
  output logic [3:0][31:0] engine_wdata,
  input  logic [3:0]       engine_ack,
  input  logic [3:0][31:0] engine_rdata,

  output logic [3:0]  lock_event,
  output logic [3:0]  reacquire_event,
  output logic [3:0]  rollback_event,
  output logic        start_fail,
  output logic [1:0]  start_fail_chan
);

  localparam logic [1:0] OFF = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] BOOST = 2'd2;
  localparam logic [1:0] ADAPTIVE = 2'd3;

  // stability rule and iteration length of the reference algorithm
  localparam logic signed [16:0] STABLE_SPAN = 17'sd100;
  localparam logic [7:0] STABLE_STEPS = 8'd50;
  localparam logic [5:0] SUM_DEPTH = 6'd25;
  localparam logic [7:0] ITERATION_STEPS = 8'd50;

  localparam logic [1:0] KIND_SAVE = 2'd0;
  localparam logic [1:0] KIND_RESTORE = 2'd1;
  localparam logic [1:0] KIND_RETUNE = 2'd2;

  typedef struct packed {
    logic [1:0]         state;
    logic               saved;
    logic               fail;
    logic [7:0]         stable;
    logic               prev_valid;
    logic signed [15:0] prev;
    logic signed [22:0] sum;
    logic [5:0]         fill;
    logic [7:0]         steps;
    logic [15:0]        nth;
    logic [15:0]        nprev;
    logic [15:0]        mvmax;
    logic [15:0]        mvlast;
    logic signed [15:0] last;
  } context_t;

  typedef enum logic [3:0] {
    SCAN,
    HISTORY_READ,
    HISTORY_WRITE,
    UPDATE,
    DECIDE,
    AVERAGE_SUM,
    AVERAGE_ROUND,
    AVERAGE_LOAD,
    WRITEBACK
  } state_t;

  state_t             state;
  logic [1:0]         scan;
  logic [1:0]         chan;
  context_t           bank [4];
  context_t           work;
  logic [5:0]         pointer [4];
  logic [7:0]         rollbacks [4];
  logic [7:0]         narrowings [4];
  logic [7:0]         returns [4];
  logic               work_clk;
  logic               active;
  logic [3:0][31:0]   centre;

  logic [3:0]         enable;
  logic [15:0]        nstart;
  logic [15:0]        nmin;
  logic [1:0]         boost_shift;
  logic [7:0]         boost_steps;

  logic [3:0]         valid_in;
  logic [3:0][15:0]   mean_in;
  logic [3:0]         sat_in;

  logic signed [15:0] mean;
  logic               sat;
  logic signed [15:0] old_mean;
  logic signed [34:0] product_high;
  logic signed [34:0] product_low;
  logic signed [18:0] avg_round;
  logic signed [15:0] avg;
  logic [1:0]         job;
  logic               job_start;
  logic [3:0]         job_busy;
  logic [3:0]         retuned;
  logic [3:0][31:0]   new_centre;
  logic [3:0]         mem_req;
  logic [3:0]         mem_write;
  logic [3:0][4:0]    mem_word;
  logic [3:0][63:0]   mem_wdata;
  logic [3:0]         mem_grant;
  logic [63:0]        mem_rdata;
  logic [1:0]         mem_turn;
  logic [1:0]         mem_pick;
  logic               mem_any;
  logic               raise_reacquire;
  logic               raise_rollback;
  logic               raise_narrow;

  logic               take;
  logic [15:0]        nmin_floor;
  logic [7:0]         boost_length;
  logic signed [16:0] step_diff;
  logic [15:0]        magnitude;
  logic [16:0]        nth_double;
  logic [17:0]        nth_narrow;
  logic               leave;
  logic [7:0]         reg_chan_word;
  logic [1:0]         reg_chan;
  logic [2:0]         reg_field;
  logic               reg_chan_hit;

  logic               config_write;
  logic               config_clk;

  logic               history_enable;
  logic               history_write;
  logic [7:0]         history_addr;
  logic [31:0]        history_rdata;

  function automatic context_t cleared(input context_t from);
    cleared = '0;
    cleared.last = from.last;
    cleared.mvlast = from.mvlast;
  endfunction

  function automatic context_t searching(input context_t from);
    searching = cleared(from);
    searching.state = SEARCH;
  endfunction

  // inputs from the partitions, registered after the long route
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 4'd0;
    end else begin
      valid_in <= lck_valid & ~lck_ack;
    end
  end

  // a channel's word is read only while its valid_in is set, so it is clocked
  // only in the cycle that sets valid_in
  for (genvar c = 0; c < 4; c++) begin : gen_input
    logic input_clk;
    logic [15:0] input_mean;
    logic input_sat;

    clock_gate u_gate_input (
      .clk         (clk),
      .enable      (lck_valid[c] && !lck_ack[c]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_mean <= lck_mean[c];
      input_sat <= lck_sat[c];
    end

    assign mean_in[c] = input_mean;
    assign sat_in[c] = input_sat;
  end

  // derived limits
  assign nmin_floor = (nmin == 16'd0) ? 16'd1 : nmin;
  assign boost_length = (boost_steps == 8'd0) ? 8'd1 : boost_steps;
  assign step_diff = 17'(mean) - 17'(work.prev);
  assign magnitude = mean[15] ? 16'(-17'(mean)) : 16'(mean);
  assign nth_double = {work.nth, 1'b0};
  assign nth_narrow = ({2'b00, work.nth} + {1'b0, work.nth, 1'b0}) >> 2;
  assign leave = sat || ((work.steps == ITERATION_STEPS) && ({1'b0, work.mvmax} > nth_double) && (work.nth == nstart) && work.fail);

  // one mean at a time, channels in turn
  // a channel whose last sequence still runs keeps its mean until the sequence ends
  assign take = (state == SCAN) && valid_in[scan] && !job_busy[scan];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCAN;
      scan <= 2'd0;
      chan <= 2'd0;
      lck_ack <= 4'd0;
      job_start <= 1'b0;
    end else begin
      lck_ack <= 4'd0;
      job_start <= 1'b0;
      case (state)
        SCAN: begin
          if (take) begin
            lck_ack[scan] <= 1'b1;
          end
          if (take && enable[scan] && (bank[scan].state != OFF)) begin
            state <= HISTORY_READ;
            chan <= scan;
          end else begin
            scan <= scan + 2'd1;
          end
        end
        HISTORY_READ: begin
          state <= HISTORY_WRITE;
        end
        HISTORY_WRITE: begin
          state <= UPDATE;
        end
        UPDATE: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= WRITEBACK;
          case (work.state)
            SEARCH: begin
              if (work.stable == STABLE_STEPS) begin
                state <= AVERAGE_SUM;
              end
            end
            BOOST: begin
              job_start <= (work.steps >= boost_length);
            end
            default: begin
              if (!leave && (work.steps == ITERATION_STEPS)) begin
                if ({1'b0, work.mvmax} > nth_double) begin
                  job_start <= work.saved;
                end else begin
                  job_start <= 1'b1;
                end
              end
            end
          endcase
        end
        AVERAGE_SUM: begin
          state <= AVERAGE_ROUND;
        end
        AVERAGE_ROUND: begin
          state <= AVERAGE_LOAD;
        end
        AVERAGE_LOAD: begin
          state <= WRITEBACK;
          job_start <= 1'b1;
        end
        default: begin
          state <= SCAN;
          scan <= chan + 2'd1;
        end
      endcase
    end
  end

  // the working registers idle on a closed clock between means
  assign active = !rst_n || take || (state != SCAN);

  clock_gate u_gate_work (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (take) begin
      mean <= mean_in[scan];
      sat <= sat_in[scan];
    end
  end

  // mean history, 64 words a channel
  assign history_enable = (state == HISTORY_READ) || (state == HISTORY_WRITE);
  assign history_write = (state == HISTORY_WRITE);
  assign history_addr = history_write ? {chan, pointer[chan]} : {chan, pointer[chan] - SUM_DEPTH};

  mem_means u_means (
    .clk          (clk),
    .enable       (history_enable),
    .write_enable (history_write),
    .address      (history_addr),
    .write_data   ({{16{mean[15]}}, mean}),
    .read_data    (history_rdata)
  );

  always_ff @(posedge work_clk) begin
    if (state == HISTORY_WRITE) begin
      old_mean <= history_rdata[15:0];
    end
  end

  // initial-lock average of the last 25 means, avg = round(2621 sum, 16)
  always_ff @(posedge work_clk) begin
    if (state == AVERAGE_SUM) begin
      product_high <= (35'(work.sum) <<< 11) + (35'(work.sum) <<< 9) + (35'(work.sum) <<< 5);
      product_low <= (35'(work.sum) <<< 4) + (35'(work.sum) <<< 3) + (35'(work.sum) <<< 2) + 35'(work.sum);
    end
    if (state == AVERAGE_ROUND) begin
      avg_round <= 19'((product_high + product_low + 35'sd32768) >>> 16);
    end
    if (state == AVERAGE_LOAD) begin
      avg <= avg_round[15:0];
    end
  end

  // working copy of the channel being served
  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      work <= '0;
      job <= KIND_SAVE;
      raise_reacquire <= 1'b0;
      raise_rollback <= 1'b0;
      raise_narrow <= 1'b0;
    end else begin
      case (state)
        SCAN: begin
          if (take) begin
            work <= bank[scan];
            raise_reacquire <= 1'b0;
            raise_rollback <= 1'b0;
            raise_narrow <= 1'b0;
          end
        end
        UPDATE: begin
          work.last <= mean;
          case (work.state)
            SEARCH: begin
              work.sum <= work.sum + 23'(mean) - ((work.fill == SUM_DEPTH) ? 23'(old_mean) : 23'sd0);
              work.fill <= (work.fill == SUM_DEPTH) ? SUM_DEPTH : (work.fill + 6'd1);
              work.prev <= mean;
              work.prev_valid <= 1'b1;
              if (work.prev_valid) begin
                work.stable <= ((step_diff < STABLE_SPAN) && (step_diff > -STABLE_SPAN)) ? (work.stable + 8'd1) : 8'd0;
              end
            end
            BOOST: begin
              work.steps <= work.steps + 8'd1;
            end
            default: begin
              if (!sat) begin
                work.mvmax <= (magnitude > work.mvmax) ? magnitude : work.mvmax;
                work.steps <= work.steps + 8'd1;
              end
            end
          endcase
        end
        DECIDE: begin
          case (work.state)
            SEARCH: begin
              job <= KIND_RETUNE;
            end
            BOOST: begin
              if (work.steps >= boost_length) begin
                work.state <= ADAPTIVE;
                work.saved <= 1'b1;
                work.nth <= nstart;
                work.nprev <= nstart;
                work.steps <= 8'd0;
                work.mvmax <= 16'd0;
                work.fail <= 1'b0;
                job <= KIND_SAVE;
              end
            end
            default: begin
              if (leave) begin
                work <= searching(work);
                raise_reacquire <= 1'b1;
                if (work.steps == ITERATION_STEPS) begin
                  work.mvlast <= work.mvmax;
                end
              end else if (work.steps == ITERATION_STEPS) begin
                work.steps <= 8'd0;
                work.mvmax <= 16'd0;
                work.mvlast <= work.mvmax;
                if ({1'b0, work.mvmax} > nth_double) begin
                  raise_rollback <= 1'b1;
                  job <= KIND_RESTORE;
                  if (work.nth != nstart) begin
                    work.nth <= work.nprev;
                    work.nprev <= nstart;
                  end else begin
                    work.fail <= 1'b1;
                  end
                end else begin
                  // every iteration that does not roll back saves, so that a restore is
                  // never more than one iteration old
                  work.fail <= 1'b0;
                  work.saved <= 1'b1;
                  job <= KIND_SAVE;
                  if ((work.mvmax < work.nth) && (work.nth > nmin_floor)) begin
                    work.nprev <= work.nth;
                    work.nth <= (nth_narrow[15:0] > nmin_floor) ? nth_narrow[15:0] : nmin_floor;
                    raise_narrow <= 1'b1;
                  end
                end
              end
            end
          endcase
        end
        AVERAGE_LOAD: begin
          work.state <= BOOST;
          work.steps <= 8'd0;
        end
        default: begin
        end
      endcase
    end
  end

  // per-channel state, each bank on its own gated clock
  for (genvar c = 0; c < 4; c++) begin : gen_bank
    logic served;
    logic idle;
    logic advance;
    logic wake;
    logic sleep;
    logic bank_clk;
    logic refresh;
    logic limit_clk;
    logic [15:0] upper_limit;
    logic [15:0] lower_limit;
    context_t held;
    logic [5:0] position;
    logic [7:0] rollback_count;
    logic [7:0] narrow_count;
    logic [7:0] return_count;

    assign served = (state == WRITEBACK) && (chan == 2'(c));
    assign idle = (state == SCAN) || (chan != 2'(c));
    assign advance = history_write && (chan == 2'(c));
    assign wake = idle && enable[c] && (held.state == OFF);
    assign sleep = idle && !enable[c] && (held.state != OFF);

    clock_gate u_gate_bank (
      .clk         (clk),
      .enable      (!rst_n || served || advance || wake || sleep),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        held <= '0;
      end else if (served) begin
        held <= enable[c] ? work : cleared(work);
      end else if (sleep) begin
        held <= cleared(held);
      end else if (wake) begin
        held <= searching(held);
      end
    end

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        position <= 6'd0;
      end else if (advance) begin
        position <= position + 6'd1;
      end
    end

    // event counters
    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        rollback_count <= 8'd0;
        narrow_count <= 8'd0;
        return_count <= 8'd0;
      end else if (served && enable[c]) begin
        rollback_count <= rollback_count + 8'(raise_rollback);
        narrow_count <= narrow_count + 8'(raise_narrow);
        return_count <= return_count + 8'(raise_reacquire);
      end
    end

    // limits, clocked in the cycle after their bank or the enables may have changed
    always_ff @(posedge clk) begin
      refresh <= !rst_n || served || wake || sleep || config_write;
    end

    clock_gate u_gate_limit (
      .clk         (clk),
      .enable      (!rst_n || refresh),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        upper_limit <= 16'h7FFF;
        lower_limit <= 16'h8000;
      end else if (enable[c] && (held.state == ADAPTIVE)) begin
        upper_limit <= held.nth[15] ? 16'h7FFF : held.nth;
        lower_limit <= held.nth[15] ? 16'h8000 : (16'd0 - held.nth);
      end else begin
        upper_limit <= 16'h7FFF;
        lower_limit <= 16'h8000;
      end
    end

    assign bank[c] = held;
    assign pointer[c] = position;
    assign rollbacks[c] = rollback_count;
    assign narrowings[c] = narrow_count;
    assign returns[c] = return_count;
    assign lck_ul[c] = upper_limit;
    assign lck_ll[c] = lower_limit;
  end

  // interrupts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_event <= 4'd0;
      reacquire_event <= 4'd0;
      rollback_event <= 4'd0;
    end else begin
      lock_event <= retuned & enable;
      reacquire_event <= 4'd0;
      rollback_event <= 4'd0;
      if ((state == WRITEBACK) && enable[chan]) begin
        reacquire_event[chan] <= raise_reacquire;
        rollback_event[chan] <= raise_rollback;
      end
    end
  end

  // a rollback that leaves the start-failure flag set, in the write-back
  // cycle itself, one cycle ahead of rollback_event
  assign start_fail = (state == WRITEBACK) && enable[chan] && raise_rollback && work.fail;
  assign start_fail_chan = chan;

  // save, restore and retune, one sequencer a channel so that the four can overlap
  for (genvar c = 0; c < 4; c++) begin : gen_sequencer
    lock_sequencer #(
      .N_TAPS (N_TAPS)
    ) u_sequencer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .start      (job_start && (chan == 2'(c))),
      .kind       (job),
      .avg        (avg),
      .centre     (centre[c]),
      .busy       (job_busy[c]),
      .retuned    (retuned[c]),
      .new_centre (new_centre[c]),
      .req        (engine_req[c]),
      .write      (engine_write[c]),
      .addr       (engine_addr[c]),
      .wdata      (engine_wdata[c]),
      .ack        (engine_ack[c]),
      .rdata      (engine_rdata[c]),
      .mem_req    (mem_req[c]),
      .mem_write  (mem_write[c]),
      .mem_word   (mem_word[c]),
      .mem_wdata  (mem_wdata[c]),
      .mem_grant  (mem_grant[c]),
      .mem_rdata  (mem_rdata)
    );
  end

  assign engine_own = job_busy;

  // last-locked memory, 32 words a channel, one access a cycle in turn
  always_comb begin
    mem_pick = mem_turn;
    mem_any = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (mem_req[2'(mem_turn + 2'(step))]) begin
        mem_pick = 2'(mem_turn + 2'(step));
        mem_any = 1'b1;
      end
    end
  end

  always_comb begin
    mem_grant = 4'd0;
    mem_grant[mem_pick] = mem_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_turn <= 2'd0;
    end else if (mem_any) begin
      mem_turn <= mem_pick + 2'd1;
    end
  end

  mem_locked u_locked (
    .clk          (clk),
    .enable       (mem_any),
    .write_enable (mem_write[mem_pick]),
    .address      ({mem_pick, mem_word[mem_pick]}),
    .write_data   (mem_wdata[mem_pick]),
    .read_data    (mem_rdata)
  );

  // boost and centre to the partitions
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        lck_boost[c] <= 2'd0;
      end else begin
        // the boost waits for the retune to end, so that it scales the filter state only
        // after the retuned amount has left it
        lck_boost[c] <= (enable[c] && (bank[c].state == BOOST) && !job_busy[c]) ? boost_shift : 2'd0;
      end
    end
  end

  assign lck_centre = centre;

  // registers
  assign reg_chan_word = addr[9:2] - 8'd8;
  assign reg_chan = reg_chan_word[4:3];
  assign reg_field = reg_chan_word[2:0];
  assign reg_chan_hit = (addr[11:10] == 2'b00) && (addr[9:2] >= 8'd8) && (addr[9:2] < 8'd40);

  always_comb begin
    rdata = 32'd0;
    err = 1'b0;
    if (reg_chan_hit) begin
      err = write && (reg_field != 3'd1);
      case (reg_field)
        3'd0: rdata = {8'd0, bank[reg_chan].steps, bank[reg_chan].stable, 4'd0, bank[reg_chan].fail, bank[reg_chan].saved, bank[reg_chan].state};
        3'd1: rdata = centre[reg_chan];
        3'd2: rdata = {bank[reg_chan].nprev, bank[reg_chan].nth};
        3'd3: rdata = {lck_ul[reg_chan], lck_ll[reg_chan]};
        3'd4: rdata = {bank[reg_chan].mvlast, bank[reg_chan].last};
        3'd5: rdata = {8'd0, returns[reg_chan], narrowings[reg_chan], rollbacks[reg_chan]};
        default: err = 1'b1;
      endcase
    end else begin
      case (addr)
        10'h000: rdata = {28'd0, enable};
        10'h001: rdata = {16'd0, nstart};
        10'h002: rdata = {16'd0, nmin};
        10'h003: rdata = {16'd0, boost_steps, 6'd0, boost_shift};
        default: err = 1'b1;
      endcase
    end
  end

  assign config_write = sel && write && !reg_chan_hit;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (!rst_n || config_write),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      enable <= 4'd0;
      nstart <= 16'd64;
      nmin <= 16'd2;
      boost_shift <= 2'd2;
      boost_steps <= 8'h10;
    end else begin
      case (addr)
        10'h000: enable <= wdata[3:0];
        10'h001: nstart <= wdata[15:0];
        10'h002: nmin <= wdata[15:0];
        10'h003: begin
          boost_shift <= wdata[1:0];
          boost_steps <= wdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // the engine's retune wins over a host write of the same centre word in one cycle
  for (genvar c = 0; c < 4; c++) begin : gen_centre
    logic centre_write;
    logic centre_clk;
    logic [31:0] centre_word;

    assign centre_write = sel && write && reg_chan_hit && (reg_field == 3'd1) && (reg_chan == 2'(c));

    clock_gate u_gate_centre (
      .clk         (clk),
      .enable      (!rst_n || retuned[c] || centre_write),
      .test_enable (scan_en),
      .gated_clk   (centre_clk)
    );

    always_ff @(posedge centre_clk) begin
      if (!rst_n) begin
        centre_word <= 32'd0;
      end else if (retuned[c]) begin
        centre_word <= new_centre[c];
      end else begin
        centre_word <= wdata;
      end
    end

    assign centre[c] = centre_word;
  end

endmodule
