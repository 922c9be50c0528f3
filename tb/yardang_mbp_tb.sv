// Self-checking top-level testbench of YARDANG-MBP
`timescale 1ns/1ps

`include "mbp_reference.sv"

module yardang_mbp_tb;
  import mbp_reference::*;

  // register map
  localparam bit [15:0] FABRIC_STATUS = 16'h0000;
  localparam bit [15:0] ID = 16'h0100;
  localparam bit [15:0] CONTROL = 16'h0104;
  localparam bit [15:0] STATUS = 16'h0108;
  localparam bit [15:0] REVISION = 16'h010C;
  localparam bit [15:0] UPDATES_ACCEPTED = 16'h0110;
  localparam bit [15:0] REJECT_OPCODE = 16'h0114;
  localparam bit [15:0] REJECT_PRICE = 16'h0118;
  localparam bit [15:0] REJECT_QUANTITY = 16'h011C;
  localparam bit [15:0] REJECT_EXISTS = 16'h0120;
  localparam bit [15:0] REJECT_MISSING = 16'h0124;
  localparam bit [15:0] FULL_DROP = 16'h0128;
  localparam bit [15:0] OUTRIGHT_MESSAGES = 16'h012C;
  localparam bit [15:0] IMPLIED_MESSAGES = 16'h0130;
  localparam bit [15:0] SPREAD_JOBS = 16'h0134;
  localparam bit [15:0] CONFLATED_MESSAGES = 16'h0138;
  localparam bit [15:0] TABLE_INDEX = 16'h0200;
  localparam bit [15:0] TABLE_COMMAND = 16'h0204;
  localparam bit [15:0] TABLE_DATA0 = 16'h0210;

  localparam int TABLE_DEPENDENCY = 0;
  localparam int TABLE_DEFINITION = 1;

  localparam int REASON_RESET = 1;
  localparam int REASON_CLEARING = 2;
  localparam int REASON_ADDRESS = 3;

  localparam int TRANS_IDLE = 0;
  localparam int TRANS_BUSY = 1;
  localparam int TRANS_NONSEQ = 2;

  localparam int SWEEP_CYCLES = 256;

  // revision of the build, from the define that the RTL takes
`ifdef MBP_CONFLATION
  localparam bit BUILD_FINAL = 1'b1;
`else
  localparam bit BUILD_FINAL = 1'b0;
`endif

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.847;
  real ahb_period = 2.5;
  real ahb_offset = 0.313;
  real ahb_stretch = 0.0;
  longint watchdog_limit = 60000;
  bit trace = 1'b0;

  // One fault in the stream as the reference model sees it (+inject=NAME),
  // for showing that its order and receiver checks fail. No listed run sets it.
  string inject = "";
  bit injected = 1'b0;
  bit holding = 1'b0;
  bit [127:0] held_message;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [127:0] upd_data = '0;
  wire upd_ready;
  wire pub_valid;
  wire [127:0] pub_data;
  logic pub_ready = 1'b0;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;


  // design pins
  logic pin_core_rst_n;
  logic pin_upd_valid;
  logic [127:0] pin_upd_data;
  logic pin_pub_ready;
  logic pin_ahb_hresetn;
  logic pin_ahb_hsel;
  logic [15:0] pin_ahb_haddr;
  logic [1:0] pin_ahb_htrans;
  logic pin_ahb_hwrite;
  logic [2:0] pin_ahb_hsize;
  logic [2:0] pin_ahb_hburst;
  logic [3:0] pin_ahb_hprot;
  logic [31:0] pin_ahb_hwdata;
  logic pin_scan_en;
  logic [15:0] pin_scan_in;

  // The simulator does not re-evaluate a netlist's continuous logic after a
  // class method writes an input, so a module process copies the drive
  // variables to the pins every 10 ps.
  always begin
    pin_core_rst_n = core_rst_n;
    pin_upd_valid = upd_valid;
    pin_upd_data = upd_data;
    pin_pub_ready = pub_ready;
    pin_ahb_hresetn = ahb_hresetn;
    pin_ahb_hsel = ahb_hsel;
    pin_ahb_haddr = ahb_haddr;
    pin_ahb_htrans = ahb_htrans;
    pin_ahb_hwrite = ahb_hwrite;
    pin_ahb_hsize = ahb_hsize;
    pin_ahb_hburst = ahb_hburst;
    pin_ahb_hprot = ahb_hprot;
    pin_ahb_hwdata = ahb_hwdata;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    #0.01;
  end

  // single slave, HREADY looped
  assign ahb_hready = ahb_hreadyout;

  yardang_mbp dut (
    .core_clk      (core_clk),
    .core_rst_n    (pin_core_rst_n),
    .upd_valid     (pin_upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (pin_upd_data),
    .pub_valid     (pub_valid),
    .pub_ready     (pin_pub_ready),
    .pub_data      (pub_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (pin_ahb_hresetn),
    .ahb_hsel      (pin_ahb_hsel),
    .ahb_haddr     (pin_ahb_haddr),
    .ahb_htrans    (pin_ahb_htrans),
    .ahb_hwrite    (pin_ahb_hwrite),
    .ahb_hsize     (pin_ahb_hsize),
    .ahb_hburst    (pin_ahb_hburst),
    .ahb_hprot     (pin_ahb_hprot),
    .ahb_hwdata    (pin_ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (pin_scan_en),
    .scan_in       (pin_scan_in),
    .scan_out      (scan_out)
  );

  // model and generators
  mbp_model model;
  mbp_model shadow;
  mbp_random rng;
  mbp_random stall_rng;
  int depth = 8;

  // core-side state
  longint cycle = 0;
  longint ahb_cycle = 0;
  bit upd_taken = 1'b0;
  bit core_blind = 1'b1;
  bit core_reset_effective = 1'b0;
  longint core_reset_start = 0;
  longint core_reset_end = -100000;
  longint first_accept_after_reset = -1;
  bit last_pub_valid = 1'b0;
  bit last_pub_ready = 1'b0;
  bit [127:0] last_pub_data = '0;
  longint last_transfer_cycle = 0;
  bit [31:0] next_sequence = 32'd1;
  int sequence_step_max = 1;

  // stream captures
  typedef struct {
    longint cycle;
    bit [127:0] data;
  } event_t;

  bit capture_on = 1'b0;
  event_t accept_log[$];
  event_t publish_log[$];
  longint outright_latency_max = 0;
  int implied_seen[SPREADS];

  // update driver queue
  typedef struct {
    bit [127:0] data;
    int gap;
  } update_item_t;

  update_item_t update_queue[$];

  // publish backpressure
  int stall_percent = 0;
  int stall_longest = 4;
  int stall_remaining = 0;
  int stall_length = 0;
  int stall_length_most = 0;

  // pub_ready held by a directed case, with an optional one-cycle pulse after an acceptance
  bit ready_forced = 1'b0;
  bit ready_value = 1'b0;
  longint ready_pulse_cycle = -1;
  bit pulse_armed = 1'b0;
  int pulse_offset = 0;

  // Revision and conflation enable. On the final revision every run of the base
  // list alternates the enable at each checkpoint (+conflation=phases, the
  // default), so that each run sees both settings; +conflation=on or off holds
  // it. The base revision reads CONTROL as 0 and ignores the writes of the
  // tables and conflation tests. +implied_only runs the first long stalls of
  // the stalls test with CONTROL bits 0 and 1 set.
  string conflation_plan = "phases";
  bit implied_only_phase = 1'b0;
  bit final_revision = 1'b0;
  bit conflation_enabled = 1'b0;
  bit alternate_phases = 1'b0;
  bit hold_enable = 1'b0;
  bit conflation_used = 1'b0;
  bit [31:0] conflated_last = '0;
  bit defer_conflated = 1'b0;
  mbp_stage stage;
  bit negative_prices = 1'b0;

  // AHB-Lite master state
  int ahb_timeout = 600;
  bit ahb_reset_effective = 1'b0;
  int ahb_reset_edges = 0;
  bit ahb_last_first_error = 1'b0;

  // staged table word
  bit [31:0] staged[4];
  bit staged_known[4];
  bit [31:0] staged_index = '0;
  bit staged_index_known = 1'b0;

  // spread plan
  int dependency_plan[INSTRUMENTS][$];
  int expected_jobs = -1;
  bit [31:0] last_spread_jobs = '0;
  int recent_books[$];

  // transfer counters at the start of a directed case
  bit [31:0] case_transfers = '0;

  // The procedures are class methods because Verilator inlines module tasks,
  // and one test body inlined whole took the C++ compiler most of an hour.
  class mbp_bench;

    // failure
    task fail(string what);
      $display("[%0.3f ns] cycle %0d: %s", $realtime, cycle, what);
      $display("BENCH FAIL");
      $error("testbench check failed");
      $finish;
    endtask

    // Clocks




    task take_update(bit [127:0] word);
      if (cycle - core_reset_end < SWEEP_CYCLES)
        fail($sformatf("update accepted %0d cycles after the core reset ended, inside the clear sweep",
                       cycle - core_reset_end));
      if (first_accept_after_reset < 0)
        first_accept_after_reset = cycle;
      if (pulse_armed) begin
        ready_pulse_cycle = cycle + pulse_offset;
        pulse_armed = 0;
      end
      model.accept(word, cycle);
      if (capture_on) begin
        event_t entry;
        entry.cycle = cycle;
        entry.data = word;
        accept_log.push_back(entry);
      end
    endtask

    task take_message(bit [127:0] word);
      last_transfer_cycle = cycle;
      if (capture_on) begin
        event_t entry;
        entry.cycle = cycle;
        entry.data = word;
        publish_log.push_back(entry);
      end
      if (inject != "" && !injected) begin
        inject_fault(word);
        if (injected)
          return;
      end
      check_message(word);
      if (holding) begin
        holding = 0;
        check_message(held_message);
      end
    endtask

    // A message that goes missing or leaves late
    task inject_fault(bit [127:0] word);
      bit outright;
      bit change;
      outright = word[127:126] == 0;
      change = outright && word[125:124] == ACTION_CHANGE;
      case (inject)
        "drop_insert":
          injected = model.conflation && outright && !change;
        "drop_implied":
          injected = !outright;
        "late_outright": begin
          injected = outright && word[122:119] <= 1 && model.dependency[word[118:111]][123:120] != 0;
          held_message = word;
          holding = injected;
        end
        "case1": begin
          model.lenient = 1;
          injected = change && model.passed_over_insert(word);
        end
        default:
          fail($sformatf("unknown fault %s", inject));
      endcase
      if (injected)
        $display("NOTE fault %s on %s", inject, describe_message(word));
    endtask

    task check_message(bit [127:0] word);
      string error;
      longint accepted_at;
      if (word[127:126] == 0) begin
        error = model.check_outright(word, accepted_at);
        if (error != "")
          fail(error);
        if (cycle - accepted_at > outright_latency_max)
          outright_latency_max = cycle - accepted_at;
      end else if (word[127:126] == 1) begin
        error = model.check_implied(word);
        if (error != "")
          fail(error);
        implied_seen[word[118:111]]++;
      end else begin
        fail($sformatf("message of kind %0d: %s", word[127:126], describe_message(word)));
      end
    endtask


    // Update helpers
    function bit [31:0] take_sequence();
      bit [31:0] value;
      value = next_sequence;
      next_sequence = next_sequence + 1 + ((sequence_step_max > 1) ? rng.below(sequence_step_max) : 0);
      return value;
    endfunction

    function void send_word(bit [127:0] word, int gap = 0);
      update_item_t item;
      item.data = word;
      item.gap = gap;
      update_queue.push_back(item);
      shadow.accept(word, 0);
      shadow.expected.delete();
    endfunction

    function void send(int op, int side, int instrument, int price, bit [31:0] quantity, int gap = 0,
                                 bit [20:0] reserved = 0);
      send_word(make_update(op, side, instrument, take_sequence(), price, quantity, reserved), gap);
    endfunction

    task core_wait(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    task drain_updates();
      longint start;
      start = cycle;
      while (update_queue.size() > 0 || upd_valid) begin
        @(negedge core_clk);
        if (cycle - start > 200000)
          fail("updates were never accepted");
      end
    endtask

    // AHB-Lite master
    function bit ahb_idle_kind(ahb_request_t request);
      return !request.select || request.trans[1] == 1'b0;
    endfunction

    function bit core_address(bit [15:0] address);
      return address != FABRIC_STATUS;
    endfunction

    task ahb_drive_idle();
      ahb_hsel = rng.below(2);
      ahb_htrans = TRANS_IDLE;
      ahb_haddr = rng.below(65536);
      ahb_hwrite = rng.below(2);
      ahb_hsize = 3'd2;
      ahb_hburst = 3'd0;
      ahb_hprot = 4'd0;
    endtask

    task ahb_present(ahb_list batch, int index);
      ahb_hsel = batch.items[index].select;
      ahb_haddr = batch.items[index].address;
      ahb_htrans = batch.items[index].trans;
      ahb_hwrite = batch.items[index].write;
      ahb_hsize = batch.items[index].size;
      ahb_hburst = rng.below(2);
      ahb_hprot = rng.below(16);
    endtask

    task ahb_abort(ahb_list batch);
      foreach (batch.items[i])
        if (!batch.items[i].done)
          batch.items[i].aborted = 1;
      ahb_drive_idle();
    endtask

    // Transfer completion
    task ahb_complete(ahb_list batch, int index, bit response, int waits, bit first_error);
      ahb_request_t request;
      request = batch.items[index];
      if (ahb_idle_kind(request)) begin
        if (response || waits > 0)
          fail($sformatf("idle, busy or unselected transfer at %h got a wait state or ERROR", request.address));
      end else begin
        if (response && !first_error)
          fail($sformatf("ERROR at %h without its first cycle", request.address));
        if (!response && !request.write && $isunknown(ahb_hrdata))
          fail($sformatf("read of %h returned unknown data %h", request.address, ahb_hrdata));
        if ((response || request.write) && ahb_hrdata !== 32'd0)
          fail($sformatf("HRDATA %h on a %s at %h, expected 0", ahb_hrdata, response ? "ERROR" : "write",
                         request.address));
        if (!core_address(request.address) && !response && waits != 1)
          fail($sformatf("FABRIC_STATUS access took %0d wait states, expected one", waits));
        if (core_address(request.address) && !response &&
            ahb_cycle - request.issue_cycle > ((request.address == TABLE_COMMAND) ? 18 : 16))
          fail($sformatf("access to %h took %0d fabric cycles after its address phase", request.address,
                         ahb_cycle - request.issue_cycle));
      end
      batch.items[index].error = response;
      batch.items[index].rdata = ahb_hrdata;
      batch.items[index].done = 1;
      batch.items[index].finish_cycle = ahb_cycle;
    endtask

    // Pipelined run of a list
    task ahb_run(ahb_list batch, bit start_now = 0);
      int address_index;
      int data_index;
      int next;
      int waits;
      bit first_error;
      bit taken;

      address_index = -1;
      data_index = -1;
      next = 0;
      waits = 0;
      first_error = 0;
      if (!start_now)
        @(negedge ahb_hclk);
      if (ahb_hresetn !== 1'b1) begin
        ahb_abort(batch);
        return;
      end
      if (batch.items.size() > 0) begin
        ahb_present(batch, 0);
        address_index = 0;
        next = 1;
      end

      while (address_index >= 0 || data_index >= 0) begin
        bit ready;
        bit response;
        @(posedge ahb_hclk);
        if (ahb_hresetn !== 1'b1) begin
          ahb_abort(batch);
          return;
        end
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
          fail($sformatf("AHB-Lite response unknown: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
        ready = ahb_hreadyout;
        response = ahb_hresp;
        if (ready) begin
          if (data_index >= 0)
            ahb_complete(batch, data_index, response, waits, first_error);
          data_index = address_index;
          if (address_index >= 0)
            batch.items[address_index].issue_cycle = ahb_cycle;
          address_index = -1;
          waits = 0;
          first_error = 0;
          taken = 1;
        end else begin
          if (data_index < 0)
            fail("HREADYOUT low with no transfer in its data phase");
          if (first_error)
            fail($sformatf("ERROR at %h not completed in its second cycle", batch.items[data_index].address));
          if (ahb_idle_kind(batch.items[data_index]))
            fail($sformatf("idle, busy or unselected transfer at %h got a wait state", batch.items[data_index].address));
          first_error = response;
          waits++;
          if (waits > ahb_timeout)
            fail($sformatf("AHB-Lite transfer at %h never completes", batch.items[data_index].address));
          taken = 0;
        end

        @(negedge ahb_hclk);
        if (ahb_hresetn !== 1'b1) begin
          ahb_abort(batch);
          return;
        end
        if (taken) begin
          if (data_index >= 0 && batch.items[data_index].write && !ahb_idle_kind(batch.items[data_index]))
            ahb_hwdata = batch.items[data_index].wdata;
          else
            ahb_hwdata = rng.next();
          if (next < batch.items.size()) begin
            ahb_present(batch, next);
            address_index = next;
            next++;
          end else begin
            ahb_drive_idle();
          end
        end
      end
    endtask

    task ahb_access(bit [15:0] address, bit write, bit [31:0] wdata, bit [2:0] size,
                              output bit error, output bit [31:0] rdata);
      ahb_list batch;
      batch = new();
      batch.add(address, write, wdata, size);
      ahb_run(batch);
      if (batch.items[0].aborted)
        fail($sformatf("AHB-Lite transfer at %h aborted", address));
      error = batch.items[0].error;
      rdata = batch.items[0].rdata;
    endtask

    task read_register(bit [15:0] address, output bit [31:0] value);
      bit error;
      ahb_access(address, 0, 0, 3'd2, error, value);
      if (error)
        fail($sformatf("read of %h got ERROR", address));
    endtask

    task write_register(bit [15:0] address, bit [31:0] value);
      bit error;
      bit [31:0] unused;
      ahb_access(address, 1, value, 3'd2, error, unused);
      if (error)
        fail($sformatf("write of %h to %h got ERROR", value, address));
    endtask

    task expect_register(bit [15:0] address, bit [31:0] value, string what);
      bit [31:0] got;
      read_register(address, got);
      if (got !== value)
        fail($sformatf("%s at %h: expected %h, got %h", what, address, value, got));
    endtask

    task control_read_back(bit [31:0] value, string what);
      write_register(CONTROL, value);
      model.write_control(value);
      expect_register(CONTROL, model.control_word(), {"CONTROL after a write of ", what});
    endtask

    task expect_error(bit [15:0] address, bit write, bit [2:0] size, int reason, string what);
      bit error;
      bit [31:0] value;
      ahb_access(address, write, rng.next(), size, error, value);
      if (!error)
        fail($sformatf("%s at %h: expected ERROR, got OKAY", what, address));
      read_register(FABRIC_STATUS, value);
      if (value[9:8] != reason[1:0])
        fail($sformatf("%s at %h: FABRIC_STATUS reason expected %0d, got %0d (%h)", what, address, reason,
                       value[9:8], value));
    endtask

    // Resets
    task core_reset_assert();
      core_rst_n = 1'b0;
      core_blind = 1'b1;
      core_reset_start = cycle;
      update_queue.delete();
    endtask

    task core_reset_release();
      core_rst_n = 1'b1;
      core_reset_end = cycle;
      first_accept_after_reset = -1;
      model.reset();
      model.depth = depth;

      // The shadow books restart with the updates that still wait on the
      // stream, because those are accepted after the sweep.
      shadow.reset();
      shadow.depth = depth;
      if (upd_valid)
        shadow.accept(upd_data, 0);
      foreach (update_queue[k])
        shadow.accept(update_queue[k].data, 0);
      shadow.expected.delete();

      forget_staged();
      clear_seen();
      conflation_enabled = 0;
      conflation_used = 0;
      conflated_last = 0;
      core_blind = 1'b0;
      last_pub_valid = 1'b0;
    endtask

    // Core reset minimum
    task core_reset_hold(real extra = 0.0);
      real start;
      real needed;
      longint core_start;
      longint ahb_start;
      start = $realtime;
      core_start = cycle;
      ahb_start = ahb_cycle;
      needed = 20.0 * core_period;
      if (8.0 * ahb_period > needed)
        needed = 8.0 * ahb_period;
      #(needed);
      while (cycle - core_start < 20 || ahb_cycle - ahb_start < 8)
        #0.005;
      if (extra > 0.0)
        #(extra);
    endtask

    task core_reset_pulse(real extra = 0.0);
      core_reset_assert();
      core_reset_hold(extra);
      core_reset_release();
    endtask

    // The fabric reset changes just after falling edges of ahb_hclk, so that
    // its release is synchronous as AHB-Lite requires.
    function int ahb_reset_cycles();
      int cycles;
      cycles = 4;
      while (cycles * ahb_period < 12.0 * core_period)
        cycles++;
      return cycles;
    endfunction

    task ahb_reset_assert();
      @(negedge ahb_hclk);
      #0.01;
      ahb_hresetn = 1'b0;
      ahb_drive_idle();
    endtask

    // Fabric reset minimum
    task ahb_reset_hold_release();
      longint core_start;
      core_start = cycle;
      repeat (ahb_reset_cycles()) @(posedge ahb_hclk);
      @(negedge ahb_hclk);
      if (cycle - core_start < 12)
        fail("fabric reset shorter than 12 core cycles");
      ahb_hresetn = 1'b1;
    endtask


    task wait_core_ready();
      bit [31:0] value;
      int polls;
      polls = 0;
      do begin
        read_register(FABRIC_STATUS, value);
        polls++;
        if (polls > 400)
          fail($sformatf("core never leaves reset and clearing: FABRIC_STATUS %h", value));
      end while (value[1:0] != 0);
    endtask

    task read_depth();
      bit [31:0] value;
      read_register(ID, value);
      if (value[31:16] != 16'h5942 || value[15:0] < 4 || value[15:0] > 10)
        fail($sformatf("ID expected 5942000N with DEPTH 4 to 10, got %h", value));
      depth = value[15:0];
      model.depth = depth;
      shadow.depth = depth;
    endtask

    // Power-on reset
    task power_on();
      ahb_hresetn = 1'b0;
      ahb_drive_idle();
      core_reset_assert();
      fork
        begin
          core_reset_hold(0.0);
          core_reset_release();
        end
        begin
          repeat (ahb_reset_cycles()) @(posedge ahb_hclk);
          @(negedge ahb_hclk);
          ahb_hresetn = 1'b1;
        end
      join
      wait_core_ready();
      read_depth();
      $display("TEST %s seed %0d core period %0.3f ns DEPTH %0d", test_name, seed, core_period, depth);
      probe_revision();
    endtask

    // Revision from CONTROL, which holds the enable only in the final revision
    task probe_revision();
      bit [31:0] value;
      write_register(CONTROL, 32'h0000_0001);
      model.write_control(32'h0000_0001);
      read_register(CONTROL, value);
      if (value == 32'h0000_0001) begin
        final_revision = 1;
        conflation_enabled = 1;
        conflation_used = 1;
        model.conflation = 1;
        $display("NOTE final revision, conflation plan %s", conflation_plan);
        if (conflation_plan == "off")
          set_conflation(0);
      end else if (value != 32'h0) begin
        fail($sformatf("CONTROL reads %h after a write of 1", value));
      end
      if (final_revision != BUILD_FINAL)
        fail($sformatf("CONTROL behaves as in the %s revision, but the bench was built for the %s revision",
                       final_revision ? "final" : "base", BUILD_FINAL ? "final" : "base"));
    endtask

    // CONTROL write. Messages that wait may still leave around a removed one
    // after the enable falls or implied-only conflation starts, so the model
    // keeps allowing removal until the next checkpoint unless the design is
    // quiet. The base revision takes the write and ignores it.
    task set_control(bit [1:0] value, bit quiet = 1);
      write_register(CONTROL, {30'd0, value});
      model.write_control({30'd0, value});
      if (!final_revision)
        return;
      conflation_enabled = value[0];
      if (value[0]) begin
        conflation_used = 1;
        model.conflation = 1;
      end else if (quiet) begin
        model.conflation = 0;
        read_register(CONFLATED_MESSAGES, conflated_last);
        conflation_used = 0;
      end
      if (quiet || !value[1])
        model.implied_only = value[1];
    endtask

    // Enable write, bit 1 kept
    task set_conflation(bit on, bit quiet = 1);
      if (!final_revision)
        return;
      set_control({model.control[1], on}, quiet);
    endtask

    // First phase of a run with +conflation=phases
    task first_phase(bit on);
      alternate_phases = (conflation_plan == "phases");
      hold_enable = (conflation_plan == "on");
      if (alternate_phases && !on)
        set_conflation(0);
    endtask

    // Table access
    task forget_staged();
      for (int i = 0; i < 4; i++)
        staged_known[i] = 0;
      staged_index_known = 0;
    endtask

    task stage_word(int word_index, bit [31:0] value);
      if (!staged_known[word_index] || staged[word_index] != value) begin
        write_register(TABLE_DATA0 + 4 * word_index, value);
        staged[word_index] = value;
        staged_known[word_index] = 1;
      end
    endtask

    task stage_index(int table_select, int index);
      bit [31:0] value;
      value = {23'd0, table_select[0], index[7:0]};
      if (!staged_index_known || staged_index != value) begin
        write_register(TABLE_INDEX, value);
        staged_index = value;
        staged_index_known = 1;
      end
    endtask

    function bit [31:0] definition_word(bit valid, int leg_a, int leg_b);
      return {valid, 15'd0, leg_b[7:0], leg_a[7:0]};
    endfunction

    task write_definition_word(int spread, bit [31:0] word);
      int lower;
      stage_word(0, word);
      stage_index(TABLE_DEFINITION, spread);
      model.propose_definition(spread, word);
      lower = model.delivered_index;
      write_register(TABLE_COMMAND, 1);
      model.write_definition(spread, word, lower);
    endtask

    task write_definition(int spread, bit valid, int leg_a, int leg_b);
      write_definition_word(spread, definition_word(valid, leg_a, leg_b));
    endtask

    function bit [127:0] dependency_word(int instrument);
      bit [127:0] word;
      int count;
      word = 0;
      count = dependency_plan[instrument].size();
      if (count > 15)
        count = 15;
      word[123:120] = count;
      for (int n = 0; n < count; n++)
        word[8 * n +: 8] = dependency_plan[instrument][n];
      return word;
    endfunction

    task write_dependency_word(int instrument, bit [127:0] word);
      int lower;
      for (int i = 0; i < 4; i++)
        stage_word(i, word[32 * i +: 32]);
      stage_index(TABLE_DEPENDENCY, instrument);
      lower = model.delivered_index;
      write_register(TABLE_COMMAND, 1);
      model.write_dependency(instrument, word, lower);
    endtask

    task write_dependency(int instrument);
      write_dependency_word(instrument, dependency_word(instrument));
    endtask

    task read_table(int table_select, int index, output bit [127:0] word);
      bit [31:0] value;
      stage_index(table_select, index);
      write_register(TABLE_COMMAND, 2);
      forget_staged();
      staged_index_known = 1;
      word = 0;
      for (int i = 0; i < 4; i++) begin
        read_register(TABLE_DATA0 + 4 * i, value);
        word[32 * i +: 32] = value;
        staged[i] = value;
        staged_known[i] = 1;
      end
      if (table_select == TABLE_DEFINITION && word[127:32] != 0)
        fail($sformatf("definition read of spread %0d returned %h in bits 127 to 32", index, word[127:32]));
    endtask

    function void plan_spread(int spread, int leg_a, int leg_b);
      bit present;
      present = 0;
      for (int k = 0; k < dependency_plan[leg_a].size(); k++)
        if (dependency_plan[leg_a][k] == spread)
          present = 1;
      if (!present)
        dependency_plan[leg_a].push_back(spread);
      present = 0;
      for (int k = 0; k < dependency_plan[leg_b].size(); k++)
        if (dependency_plan[leg_b][k] == spread)
          present = 1;
      if (!present)
        dependency_plan[leg_b].push_back(spread);
    endfunction

    function void clear_plan();
      for (int i = 0; i < INSTRUMENTS; i++)
        dependency_plan[i].delete();
    endfunction

    // Definitions, then dependency words
    task define_spreads(int spreads[$], int legs_a[$], int legs_b[$]);
      bit used[INSTRUMENTS];
      for (int i = 0; i < INSTRUMENTS; i++)
        used[i] = 0;
      foreach (spreads[k]) begin
        plan_spread(spreads[k], legs_a[k], legs_b[k]);
        write_definition(spreads[k], 1, legs_a[k], legs_b[k]);
        used[legs_a[k]] = 1;
        used[legs_b[k]] = 1;
      end
      for (int i = 0; i < INSTRUMENTS; i++)
        if (used[i])
          write_dependency(i);
    endtask

    // Quiescence and end-state checks
    task wait_idle(int limit_polls = 400);
      bit [31:0] value;
      int polls;
      int saved;
      saved = stall_percent;
      stall_percent = 0;
      drain_updates();
      polls = 0;
      do begin
        read_register(STATUS, value);
        polls++;
        if (polls > limit_polls)
          fail($sformatf("design never becomes idle: STATUS %h", value));
      end while (value != 32'h0000_0007);
      while (cycle - last_transfer_cycle < 24 || pub_valid === 1'b1)
        @(negedge core_clk);
      stall_percent = saved;
    endtask

    task check_counter(bit [15:0] address, bit [31:0] value, string name);
      bit [31:0] got;
      read_register(address, got);
      if (got !== value)
        fail($sformatf("counter %s: expected %0d, got %0d", name, value, got));
    endtask

    task check_counters();
      bit [31:0] jobs;
      check_counter(UPDATES_ACCEPTED, model.count_accepted, "UPDATES_ACCEPTED");
      check_counter(REJECT_OPCODE, model.count_opcode, "REJECT_OPCODE");
      check_counter(REJECT_PRICE, model.count_price, "REJECT_PRICE");
      check_counter(REJECT_QUANTITY, model.count_quantity, "REJECT_QUANTITY");
      check_counter(REJECT_EXISTS, model.count_exists, "REJECT_EXISTS");
      check_counter(REJECT_MISSING, model.count_missing, "REJECT_MISSING");
      check_counter(FULL_DROP, model.count_full, "FULL_DROP");
      check_counter(OUTRIGHT_MESSAGES, model.count_outright, "OUTRIGHT_MESSAGES");
      check_counter(IMPLIED_MESSAGES, model.count_implied, "IMPLIED_MESSAGES");
      read_register(SPREAD_JOBS, jobs);
      if (jobs < (model.count_implied + 3) / 4)
        fail($sformatf("counter SPREAD_JOBS: %0d jobs cannot have published %0d implied messages", jobs,
                       model.count_implied));
      if (expected_jobs >= 0 && jobs != expected_jobs)
        fail($sformatf("counter SPREAD_JOBS: expected %0d, got %0d", expected_jobs, jobs));
      last_spread_jobs = jobs;
      if (final_revision && !defer_conflated)
        check_conflated(jobs);
    endtask

    // Every message that entered has left or was removed. Removed outright
    // messages are known, removed implied ones only bounded by the jobs.
    task check_conflated(bit [31:0] jobs);
      bit [31:0] conflated;
      read_register(CONFLATED_MESSAGES, conflated);
      if (conflated < model.count_removed)
        fail($sformatf("counter CONFLATED_MESSAGES: %0d, but %0d outright messages were removed", conflated,
                       model.count_removed));
      if (longint'(conflated) - model.count_removed + model.count_implied > 4 * longint'(jobs))
        fail($sformatf("counter CONFLATED_MESSAGES: %0d, with %0d outright removed and %0d implied transferred from %0d jobs",
                       conflated, model.count_removed, model.count_implied, jobs));
      if (!conflation_used && conflated != conflated_last)
        fail($sformatf("counter CONFLATED_MESSAGES went from %0d to %0d with the enable at 0", conflated_last,
                       conflated));
      conflated_last = conflated;
      conflation_used = conflation_enabled;
    endtask

    task quiesce(string label);
      string error;
      wait_idle();
      model.conflation = conflation_enabled;
      model.implied_only = model.control[1];
      if (model.expected.size() != 0)
        fail($sformatf("%s: %0d outright messages never arrived, first %s", label, model.expected.size(),
                       describe_message(model.expected[0].message)));
      error = model.check_end_state();
      if (error != "")
        fail($sformatf("%s: %s", label, error));
      check_counters();
      model.settle();
      $display("CHECK %s at cycle %0d: %0d updates, %0d outright and %0d implied messages agree", label, cycle,
               model.count_accepted, model.count_outright, model.count_implied);
      if (alternate_phases)
        set_conflation(!conflation_enabled);
      else if (hold_enable && !conflation_enabled)
        set_conflation(1);
    endtask

    // Random traffic
    function int free_price(int instrument, int side, int base, int spread_ticks);
      int price;
      for (int attempt = 0; attempt < 20; attempt++) begin
        price = base + rng.range(-spread_ticks, spread_ticks);
        if (shadow.find_price(instrument, side, price) < 0)
          return price;
      end
      return base + spread_ticks + 1 + rng.below(1000);
    endfunction

    function bit [31:0] random_quantity();
      if (rng.chance(3))
        return 32'hFFFF_FFFF - rng.below(1000);
      if (rng.chance(3))
        return 32'h8000_0000 + rng.below(1000);
      return 1 + rng.below(500);
    endfunction

    function int base_price(int instrument, int side);
      if (negative_prices && instrument % 2 == 1)
        return -(1 << 29) - instrument * 40 + side * 8;
      return 20000 + instrument * 40 + side * 8;
    endfunction

    // Random update to one book
    function void send_random(int instrument, int side, int reject_percent, int gap);
      int full;
      int level;
      int choice;
      int base;
      bit [20:0] reserved;
      base = base_price(instrument, side);
      full = shadow.full_levels(instrument, side);
      reserved = rng.chance(20) ? rng.below(1 << 20) : 0;

      if (rng.chance(reject_percent)) begin
        choice = rng.below(8);
        case (choice)
          0: send(3, side, instrument, base, random_quantity(), gap, reserved);
          1: send(rng.below(3), side, instrument, rng.chance(50) ? 1073741824 : -1073741824, random_quantity(), gap,
                  reserved);
          2: send(rng.below(2), side, instrument, base, 0, gap, reserved);
          3: send(OP_CHANGE, side, instrument, free_price(instrument, side, base, 12), random_quantity(), gap, reserved);
          4: send(OP_DELETE, side, instrument, free_price(instrument, side, base, 12), 0, gap, reserved);
          default: begin
            if (full > 0)
              send(OP_ADD, side, instrument, shadow.book_price[instrument][side][rng.below(full)], random_quantity(),
                   gap, reserved);
            else
              send(OP_CHANGE, side, instrument, base, random_quantity(), gap, reserved);
          end
        endcase
        return;
      end

      choice = rng.below(100);
      if (full == 0 || (full < 3 && choice < 60) || (full < depth && choice < 30)) begin
        send(OP_ADD, side, instrument, free_price(instrument, side, base, 12), random_quantity(), gap, reserved);
      end else if (choice < 70 || full == 1) begin
        level = rng.chance(50) ? rng.below((full < 2) ? full : 2) : rng.below(full);
        send(OP_CHANGE, side, instrument, shadow.book_price[instrument][side][level],
             rng.chance(5) ? shadow.book_quantity[instrument][side][level] : random_quantity(), gap, reserved);
      end else if (full == depth && choice < 80) begin
        send(OP_ADD, side, instrument, free_price(instrument, side, base, 16), random_quantity(), gap, reserved);
      end else begin
        level = rng.chance(50) ? rng.below((full < 2) ? full : 2) : rng.below(full);
        send(OP_DELETE, side, instrument, shadow.book_price[instrument][side][level],
             rng.chance(30) ? 0 : random_quantity(), gap, reserved);
      end
    endfunction

    // Books picked with locality
    function void send_random_traffic(int pool[$], int count, int reject_percent, int gap_percent,
                                                int gap_longest);
      for (int n = 0; n < count; n++) begin
        int book;
        int choice;
        int gap;
        choice = rng.below(100);
        if (recent_books.size() >= 1 && choice < 30)
          book = recent_books[recent_books.size() - 1];
        else if (recent_books.size() >= 2 && choice < 45)
          book = recent_books[recent_books.size() - 2];
        else if (recent_books.size() >= 3 && choice < 55)
          book = recent_books[recent_books.size() - 3];
        else
          book = pool[rng.below(pool.size())] * 2 + rng.below(2);
        recent_books.push_back(book);
        if (recent_books.size() > 4)
          void'(recent_books.pop_front());
        gap = rng.chance(gap_percent) ? rng.range(1, gap_longest) : 0;
        send_random(book / 2, book % 2, reject_percent, gap);
      end
    endfunction

    task traffic(int pool[$], int count, int reject_percent, int gap_percent, int gap_longest);
      int left;
      left = count;
      recent_books.delete();
      while (left > 0) begin
        int chunk;
        chunk = (left > 32) ? 32 : left;
        while (update_queue.size() > 24)
          @(negedge core_clk);
        send_random_traffic(pool, chunk, reject_percent, gap_percent, gap_longest);
        left -= chunk;
      end
    endtask

    // Books built with known levels
    function void build_book(int instrument, int side, int best, int step, int levels, bit [31:0] quantity,
                                       int gap = 0);
      for (int l = 0; l < levels; l++)
        send(OP_ADD, side, instrument, (side == BID) ? best - l * step : best + l * step, quantity + l, gap);
    endfunction

    // Burst rate
    function real burst_rate(int first, int count);
      longint span;
      if (accept_log.size() < first + count)
        return 0.0;
      span = accept_log[first + count - 1].cycle - accept_log[first].cycle;
      if (span <= 0)
        return 0.0;
      return (count - 1) * 1.0 / span;
    endfunction

    task start_capture();
      accept_log.delete();
      publish_log.delete();
      capture_on = 1;
    endtask

    task stop_capture();
      capture_on = 0;
    endtask

    function void clear_seen();
      for (int s = 0; s < SPREADS; s++)
        implied_seen[s] = 0;
    endfunction

    function bit same_levels(int spread, bit [63:0] levels[2][2]);
      for (int side = 0; side < 2; side++)
        for (int l = 0; l < 2; l++)
          if (model.view_level(spread, side, l) != levels[side][l])
            return 0;
      return 1;
    endfunction

    // Latencies on idle books. Pass 1 repeats pass 0 on other books, so that
    // every update still publishes.
    task measure_latencies(int pass, output longint latency_outright, output longint latency_implied,
                           output longint latency_step);
      int order;
      int leg;
      int book[8];
      order = 200 + 2 * pass;
      leg = 16 + 4 * pass;
      book[4] = (pass == 0) ? 24 : 28;
      book[5] = (pass == 0) ? 25 : 29;
      book[6] = (pass == 0) ? 26 : 22;
      book[7] = (pass == 0) ? 27 : 23;

      // outright latency
      latency_outright = 0;
      for (int n = 0; n < 8; n++) begin
        start_capture();
        case (n)
          0: send(OP_ADD, BID, order, 5000, 7);
          1: send(OP_ADD, ASK, order + 1, 5100, 9);
          2: send(OP_CHANGE, BID, order, 5000, 8);
          3: send(OP_DELETE, ASK, order + 1, 5100, 0);
          4: send(OP_ADD, BID, book[4], shadow.book_price[book[4]][BID][0] + 1, 70);
          5: send(OP_CHANGE, BID, book[5], shadow.book_price[book[5]][BID][1], 71);
          6: send(OP_DELETE, BID, book[6], shadow.book_price[book[6]][BID][2], 0);
          default: send(OP_ADD, ASK, book[7], shadow.book_price[book[7]][ASK][2] + 5, 72);
        endcase
        wait_idle();
        stop_capture();
        foreach (publish_log[k]) begin
          if (publish_log[k].data[127:126] == 0 && publish_log[k].cycle - accept_log[0].cycle > latency_outright)
            latency_outright = publish_log[k].cycle - accept_log[0].cycle;
        end
      end
      quiesce("workload outright latency");

      // implied latency and step
      latency_implied = 0;
      latency_step = 0;
      for (int k = 0; k < 4; k++) begin
        longint previous;
        int seen;
        start_capture();
        send(OP_CHANGE, BID, leg + k, shadow.book_price[leg + k][BID][0], 20 + 20 * pass + k);
        wait_idle();
        stop_capture();
        previous = -1;
        seen = 0;
        foreach (publish_log[m]) begin
          if (publish_log[m].data[127:126] == 1) begin
            seen++;
            if (previous < 0) begin
              if (publish_log[m].cycle - accept_log[0].cycle > latency_implied)
                latency_implied = publish_log[m].cycle - accept_log[0].cycle;
            end else if (publish_log[m].cycle - previous > latency_step) begin
              latency_step = publish_log[m].cycle - previous;
            end
            previous = publish_log[m].cycle;
          end
        end
        if (seen != 15)
          fail($sformatf("leg %0d with 15 dependent spreads gave %0d implied messages, expected one per spread",
                         leg + k, seen));
      end
      quiesce("workload implied latency");
    endtask

    // Workload: figures and switching activity
    task test_workload();
      int spreads[$];
      int legs_a[$];
      int legs_b[$];
      int pool[$];
      real rate;
      real figure_new;
      longint latency_outright;
      longint latency_implied;
      longint latency_step;
      real start_ns;

      power_on();

      // The figures keep the base's cycles, so the counter of the final
      // revision is read only after them.
      defer_conflated = 1;

      // Legs A step one tick and legs B three, so that no two candidates share
      // a price and each job publishes exactly one message.
      for (int k = 0; k < 14; k++) begin
        build_book(16 + k, BID, 3000 + 10 * k, 1, 3, 50);
        build_book(16 + k, ASK, 3004 + 10 * k, 1, 3, 60);
      end
      for (int j = 0; j < 15; j++) begin
        build_book(48 + j, ASK, 1000 + 5 * j, 3, 3, 100000);
        build_book(48 + j, BID, 996 + 5 * j, 3, 3, 100000);
      end
      for (int k = 0; k < 14; k++) begin
        for (int j = 0; j < 15; j++) begin
          spreads.push_back(k * 15 + j);
          legs_a.push_back(16 + k);
          legs_b.push_back(48 + j);
        end
      end
      define_spreads(spreads, legs_a, legs_b);
      quiesce("workload tables");

      measure_latencies(0, latency_outright, latency_implied, latency_step);

      // same-side burst
      start_capture();
      for (int n = 0; n < 240; n++) begin
        case (n % 4)
          0: send(OP_ADD, BID, 16, 2990 - (n / 4) % 5, 11 + n % 7);
          1: send(OP_CHANGE, BID, 16, 3000, 30 + n % 13);
          2: send(OP_CHANGE, BID, 16, 2999, 40 + n % 11);
          default: send(OP_DELETE, BID, 16, 2990 - (n / 4) % 5, 0);
        endcase
      end
      drain_updates();
      stop_capture();
      rate = burst_rate(0, 240);
      $display("FIGURE same_side_updates_per_cycle %0.3f", rate);
      if (rate < 1.0)
        fail($sformatf("same_side_updates_per_cycle %0.3f below 1.0", rate));
      quiesce("workload same-side burst");

      // new-side bursts
      figure_new = 2.0;
      start_capture();
      for (int n = 0; n < 240; n++)
        send(OP_ADD, BID, 100 + n % 120, 5000 + n / 120, 10 + n % 9);
      drain_updates();
      stop_capture();
      rate = burst_rate(0, 240);
      $display("NOTE new-side burst over distinct books %0.3f per cycle", rate);
      if (rate < figure_new)
        figure_new = rate;
      for (int rotation = 3; rotation <= 4; rotation++) begin
        start_capture();
        for (int n = 0; n < 240; n++)
          send(OP_CHANGE, BID, 100 + n % rotation, 5000, 20 + n % 17);
        drain_updates();
        stop_capture();
        rate = burst_rate(0, 240);
        $display("NOTE new-side burst over a rotation of %0d books %0.3f per cycle", rotation, rate);
        if (rate < figure_new)
          figure_new = rate;
      end
      $display("FIGURE new_side_updates_per_cycle %0.3f", figure_new);
      if (figure_new < 0.5)
        fail($sformatf("new_side_updates_per_cycle %0.3f below 0.5", figure_new));

      // alternating books and alternating sides
      start_capture();
      for (int n = 0; n < 240; n++)
        send(OP_CHANGE, BID, 100 + n % 2, 5000, 30 + n % 19);
      drain_updates();
      stop_capture();
      rate = burst_rate(0, 240);
      $display("NOTE burst over two alternating books %0.3f per cycle", rate);
      if (rate < 0.5)
        fail($sformatf("two alternating books ran at %0.3f per cycle", rate));
      start_capture();
      for (int n = 0; n < 240; n++) begin
        if (n % 2 == 0)
          send(OP_CHANGE, BID, 100 + (n / 2) % 120, 5000, 40 + n % 23);
        else
          send(OP_ADD, ASK, 100 + (n / 2) % 120, 7000 + n / 240, 50 + n % 29);
      end
      drain_updates();
      stop_capture();
      rate = burst_rate(0, 240);
      $display("NOTE burst alternating bid and ask books %0.3f per cycle", rate);
      if (rate < 0.5)
        fail($sformatf("alternating bid and ask books ran at %0.3f per cycle", rate));
      quiesce("workload new-side bursts");

      // spread-job burst
      clear_seen();
      start_capture();
      for (int k = 0; k < 14; k++)
        send(OP_CHANGE, BID, 16 + k, shadow.book_price[16 + k][BID][0], 5 + k);
      wait_idle();
      stop_capture();
      begin
        int jobs;
        longint first_cycle;
        longint last_cycle;
        jobs = 0;
        first_cycle = -1;
        last_cycle = -1;
        foreach (publish_log[m]) begin
          if (publish_log[m].data[127:126] == 1) begin
            jobs++;
            if (first_cycle < 0)
              first_cycle = publish_log[m].cycle;
            last_cycle = publish_log[m].cycle;
          end
        end
        for (int s = 0; s < 210; s++)
          if (implied_seen[s] != 1)
            fail($sformatf("spread %0d published %0d messages in the spread burst, expected one", s, implied_seen[s]));
        rate = (last_cycle > first_cycle) ? (jobs - 1) * 1.0 / (last_cycle - first_cycle) : 0.0;
        $display("FIGURE spread_jobs_per_cycle %0.3f", rate);
        if (rate < 0.5)
          fail($sformatf("spread_jobs_per_cycle %0.3f below 0.5", rate));
      end
      quiesce("workload spread burst");

      $display("FIGURE outright_latency_cycles %0d", latency_outright);
      $display("FIGURE implied_latency_cycles %0d", latency_implied);
      $display("FIGURE implied_latency_step_cycles %0d", latency_step);
      if (latency_outright > 8)
        fail($sformatf("outright_latency_cycles %0d above 8", latency_outright));
      if (latency_implied > 12)
        fail($sformatf("implied_latency_cycles %0d above 12", latency_implied));
      if (latency_step > 2)
        fail($sformatf("implied_latency_step_cycles %0d above 2", latency_step));

      // The final revision ran the figures with the enable at 1. It repeats the
      // latencies with the enable at 0, and both must be the base's.
      if (final_revision) begin
        longint off_outright;
        longint off_implied;
        longint off_step;
        defer_conflated = 0;
        expect_register(CONFLATED_MESSAGES, 32'h0, "CONFLATED_MESSAGES after the figures, with pub_ready high throughout");
        if (latency_outright != 5 || latency_implied != 11 || latency_step != 2)
          fail($sformatf("latencies with the enable at 1 are %0d, %0d and %0d cycles, the base's are 5, 11 and 2",
                         latency_outright, latency_implied, latency_step));
        set_conflation(0);
        measure_latencies(1, off_outright, off_implied, off_step);
        $display("NOTE latencies with the enable at 0: outright %0d, implied %0d, step %0d cycles", off_outright,
                 off_implied, off_step);
        if (off_outright != 5 || off_implied < 10 || off_implied > 11 || off_step != 2)
          fail($sformatf("latencies with the enable at 0 are %0d, %0d and %0d cycles, expected 5, 10 or 11, and 2",
                         off_outright, off_implied, off_step));
        set_conflation(1);
      end

      // sustained load for power
      for (int i = 16; i < 30; i++)
        pool.push_back(i);
      for (int i = 48; i < 63; i++)
        pool.push_back(i);
      for (int i = 100; i < 110; i++)
        pool.push_back(i);
      start_ns = $realtime;
      stall_percent = 2;
      stall_longest = 3;
      traffic(pool, 2400, 2, 25, 2);
      drain_updates();
      $display("NOTE sustained load from %0.1f ns to %0.1f ns", start_ns, $realtime);
      stall_percent = 0;
      quiesce("workload sustained load");
    endtask

    // Random traffic
    task test_random();
      int pool[$];
      int spreads[$];
      int legs_a[$];
      int legs_b[$];
      int pool_size;

      power_on();
      first_phase(seed % 2 == 1);
      sequence_step_max = 3;
      pool_size = (seed % 2 == 1) ? 20 : 10;
      pool.push_back(0);
      pool.push_back(255);
      while (pool.size() < pool_size) begin
        int candidate;
        bit present;
        candidate = rng.below(256);
        present = 0;
        foreach (pool[k])
          if (pool[k] == candidate)
            present = 1;
        if (!present)
          pool.push_back(candidate);
      end
      while (spreads.size() < 36) begin
        int spread;
        int leg_a;
        int leg_b;
        bit present;
        spread = rng.below(256);
        leg_a = pool[rng.below(pool.size())];
        leg_b = rng.chance(3) ? leg_a : pool[rng.below(pool.size())];
        present = 0;
        foreach (spreads[k])
          if (spreads[k] == spread)
            present = 1;
        if (!present && dependency_plan[leg_a].size() < 14 && dependency_plan[leg_b].size() < 14) begin
          spreads.push_back(spread);
          legs_a.push_back(leg_a);
          legs_b.push_back(leg_b);
          plan_spread(spread, leg_a, leg_b);
        end
      end

      // tables load while traffic runs
      stall_percent = 25;
      stall_longest = 6;
      fork
        define_spreads(spreads, legs_a, legs_b);
        traffic(pool, 1200, 6, 30, 3);
      join
      quiesce("random first phase");

      // redefinitions and disables in mid-traffic
      fork
        begin
          for (int n = 0; n < 6; n++) begin
            int k;
            int leg_b;
            k = rng.below(spreads.size());
            leg_b = pool[rng.below(pool.size())];
            if (n % 3 == 2) begin
              write_definition(spreads[k], 0, legs_a[k], legs_b[k]);
            end else if (dependency_plan[leg_b].size() < 15) begin
              legs_b[k] = leg_b;
              plan_spread(spreads[k], legs_a[k], leg_b);
              write_definition(spreads[k], 1, legs_a[k], leg_b);
              write_dependency(leg_b);
            end
            core_wait(rng.range(20, 200));
          end
        end
        traffic(pool, 1500, 6, 20, 4);
      join
      quiesce("random second phase");

      // heavy backpressure
      stall_percent = 70;
      stall_longest = 12;
      traffic(pool, 900, 4, 5, 2);
      quiesce("random third phase");

      stall_percent = 10;
      stall_longest = 3;
      traffic(pool, (seed % 2 == 1) ? 1200 : 1800, 3, 10, 2);
      quiesce("random fourth phase");
    endtask

    // de Bruijn sequence B(4, 5)
    function void debruijn(ref int result[$]);
      int word[6];
      int length;
      result.delete();
      word[0] = -1;
      length = 1;
      while (length > 0) begin
        int last;
        word[length - 1]++;
        last = length;
        if (5 % last == 0)
          for (int j = 0; j < last; j++)
            result.push_back(word[j]);
        while (length < 5) begin
          word[length] = word[length - last];
          length++;
        end
        while (length > 0 && word[length - 1] == 3)
          length--;
      end
    endfunction

    // Hazards
    task test_hazards();
      int symbols[$];
      int books[4];
      int spreads[$];
      int legs_a[$];
      int legs_b[$];
      int x;
      int y;
      int z;
      int w;

      power_on();
      first_phase(1);
      x = 3;
      y = 4;
      z = 5;
      w = 6;
      books[0] = x * 2 + BID;
      books[1] = y * 2 + BID;
      books[2] = z * 2 + BID;
      books[3] = x * 2 + ASK;
      for (int i = 3; i <= 6; i++) begin
        build_book(i, BID, base_price(i, BID) + 4, 2, 4, 20);
        build_book(i, ASK, base_price(i, ASK) + 8, 2, 4, 30);
      end

      // X - Y stands last in the list of X and first in that of Y, so that its
      // two jobs can follow each other.
      for (int k = 0; k < 12; k++) begin
        spreads.push_back(40 + k);
        legs_a.push_back(w);
        legs_b.push_back(3 + k % 3);
      end
      spreads.push_back(60);
      legs_a.push_back(y);
      legs_b.push_back(z);
      spreads.push_back(61);
      legs_a.push_back(z);
      legs_b.push_back(x);
      spreads.push_back(62);
      legs_a.push_back(x);
      legs_b.push_back(x);
      clear_plan();
      plan_spread(63, y, y);
      spreads.push_back(63);
      legs_a.push_back(x);
      legs_b.push_back(y);
      define_spreads(spreads, legs_a, legs_b);
      quiesce("hazards tables");

      debruijn(symbols);
      if (symbols.size() != 1024)
        fail($sformatf("de Bruijn sequence has %0d symbols", symbols.size()));

      // windows back to back
      stall_percent = 0;
      for (int n = 0; n < 1024; n++) begin
        int book;
        book = books[symbols[n]];
        if (n % 64 == 0)
          send_random(w, BID, 0, 0);
        send_random(book / 2, book % 2, 12, 0);
        if (n % 32 == 31)
          while (update_queue.size() > 24)
            @(negedge core_clk);
      end
      quiesce("hazards windows back to back");

      // windows with gaps
      stall_percent = 20;
      stall_longest = 5;
      for (int n = 0; n < 1024; n++) begin
        int book;
        book = books[symbols[(n * 7) % 1024]];
        if (n % 48 == 0)
          send_random(w, ASK, 0, 0);
        send_random(book / 2, book % 2, 12, rng.chance(35) ? rng.range(1, 3) : 0);
        if (n % 32 == 31)
          while (update_queue.size() > 24)
            @(negedge core_clk);
      end
      quiesce("hazards windows with gaps");

      // chained inserts, read back
      stall_percent = 0;
      for (int gap = 0; gap < 3; gap++) begin
        int instrument;
        instrument = 8 + gap;
        build_book(instrument, BID, 100, 2, 4, 10);
        core_wait(10);
        send(OP_ADD, BID, instrument, 95, 3);
        send(OP_CHANGE, BID, instrument, 100, 4, gap);
        send(OP_ADD, BID, instrument, 93, 5, 6);
        send(OP_ADD, BID, instrument, 93, 6, gap);
        send(OP_ADD, BID, instrument, 97, 7, 6);
        send(OP_CHANGE, BID, instrument, 99, 8, gap);
        send(OP_DELETE, BID, instrument, 91, 0, gap);
        for (int n = 0; n < 7; n++) begin
          int full;
          full = shadow.full_levels(instrument, BID);
          if (full > 0)
            send(OP_DELETE, BID, instrument, shadow.book_price[instrument][BID][(n * 3) % full], 0, 6);
        end
      end
      quiesce("hazards chained inserts read back");

      // two jobs for one spread
      for (int n = 0; n < 24; n++) begin
        send(OP_CHANGE, BID, x, shadow.book_price[x][BID][0], 100 + n);
        send(OP_CHANGE, ASK, y, shadow.book_price[y][ASK][0], 200 + n, n % 3);
        send(OP_CHANGE, BID, y, shadow.book_price[y][BID][0], 300 + n);
        if (n % 4 == 0)
          send_random(w, BID, 0, 0);
        core_wait(n % 7);
      end
      quiesce("hazards two jobs for one spread");

      // mirror write after spread read
      for (int distance = 0; distance < 16; distance++) begin
        send(OP_CHANGE, BID, w, shadow.book_price[w][BID][0], 400 + distance);
        for (int n = 0; n < 6; n++)
          send(OP_CHANGE, ASK, 3 + n % 3, shadow.book_price[3 + n % 3][ASK][n % 2], 500 + distance * 8 + n,
               (n == 0) ? distance : 0);
        core_wait(40);
      end
      quiesce("hazards mirror write after spread read");

      // leg change, then rejects
      for (int n = 0; n < 4; n++) begin
        send(OP_ADD, BID, x, shadow.book_price[x][BID][0] + 1, 9 + n);
        for (int r = 0; r < 20; r++)
          send((r % 2 == 0) ? OP_CHANGE : OP_ADD, BID, x, (r % 2 == 0) ? 7 : shadow.book_price[x][BID][0], 3);
        core_wait(30);
      end
      quiesce("hazards leg change before rejected updates");
    endtask

    // Books
    task test_books();
      int instruments[3];
      int spreads[$];
      int legs_a[$];
      int legs_b[$];

      power_on();
      first_phase(1);
      instruments[0] = 0;
      instruments[1] = 255;
      instruments[2] = 7;
      spreads.push_back(0);
      legs_a.push_back(0);
      legs_b.push_back(255);
      spreads.push_back(255);
      legs_a.push_back(255);
      legs_b.push_back(0);
      spreads.push_back(17);
      legs_a.push_back(7);
      legs_b.push_back(0);
      define_spreads(spreads, legs_a, legs_b);
      quiesce("books tables");

      foreach (instruments[i]) begin
        for (int side = 0; side < 2; side++) begin
          int instrument;
          int order[$];
          int best;
          int sign;
          instrument = instruments[i];
          best = base_price(instrument, side);
          sign = (side == BID) ? -1 : 1;

          // empty book
          send(OP_CHANGE, side, instrument, best, 5);
          send(OP_DELETE, side, instrument, best, 0);

          // fill in a scrambled order
          order.delete();
          for (int l = 0; l < depth; l++)
            order.push_back(l);
          for (int k = order.size() - 1; k > 0; k--) begin
            int other;
            int swap;
            other = rng.below(k + 1);
            swap = order[k];
            order[k] = order[other];
            order[other] = swap;
          end
          foreach (order[k])
            send(OP_ADD, side, instrument, best + sign * 2 * order[k], 10 + order[k], k % 3);

          // full book
          send(OP_ADD, side, instrument, best + sign * 2 * depth, 3);
          send(OP_ADD, side, instrument, best + sign * (2 * depth + 5), 3);
          send(OP_ADD, side, instrument, best + sign * 3, 33);
          send(OP_ADD, side, instrument, best - sign, 44);
          send(OP_ADD, side, instrument, best, 55);
          send(OP_ADD, side, instrument, best + sign * 3, 66, 2);
          send(OP_CHANGE, side, instrument, best, 77);
          send(OP_CHANGE, side, instrument, best, 77);
          send(OP_CHANGE, side, instrument, best + sign, 88);
          send(OP_DELETE, side, instrument, best + sign * 5, 0, 1);
          send(OP_DELETE, side, instrument, best + sign * 7, 0, 1);
          send(OP_DELETE, side, instrument, best + sign * (2 * depth + 5), 0);
          drain_updates();

          // emptied in mixed order
          while (shadow.full_levels(instrument, side) > 0) begin
            int full;
            int level;
            full = shadow.full_levels(instrument, side);
            level = (full % 3 == 0) ? 0 : ((full % 3 == 1) ? full - 1 : full / 2);
            send(OP_DELETE, side, instrument, shadow.book_price[instrument][side][level], random_quantity(), full % 2);
          end
          send(OP_DELETE, side, instrument, best, 0);
          send(OP_CHANGE, side, instrument, best, 1);
          build_book(instrument, side, best, 1, 2, 9);
        end
      end
      quiesce("books full and empty");

      // format rejects and their order
      send(3, BID, 7, 100, 5);
      send(3, ASK, 7, 1073741824, 0);
      send(3, BID, 7, -1073741824, 5);
      send(3, ASK, 7, base_price(7, ASK), 0);
      send(OP_ADD, BID, 7, 1073741824, 5);
      send(OP_ADD, BID, 7, -1073741824, 5);
      send(OP_ADD, ASK, 7, 1073741824, 0);
      send(OP_CHANGE, ASK, 7, 2147483647, 0);
      send(OP_DELETE, ASK, 7, -2147483648, 0);
      send(OP_DELETE, BID, 7, 1073741824, 7);
      send(OP_ADD, BID, 7, 500, 0);
      send(OP_CHANGE, BID, 7, base_price(7, BID), 0);
      send(OP_ADD, BID, 7, 1073741823, 12);
      send(OP_ADD, ASK, 7, -1073741823, 13);
      send(OP_DELETE, BID, 7, 1073741823, 0);
      send(OP_DELETE, ASK, 7, -1073741823, 0);
      for (int n = 0; n < 8; n++)
        send(OP_ADD, n % 2, 7, 900 + n, 1 + n, 0, 21'h1F_FFFF >> n);
      for (int n = 0; n < 8; n++)
        send(OP_DELETE, n % 2, 7, 900 + n, 0, 0, rng.below(1 << 20));
      quiesce("books format rejects");

      // rejects inside runs
      for (int n = 0; n < 60; n++)
        send_random(0, (n % 2 == 0) ? BID : ASK, 40, 0);
      for (int n = 0; n < 60; n++)
        send_random(7, BID, 40, 0);
      quiesce("books rejects in runs");
    endtask

    // Tables and registers
    task test_tables();
      bit [31:0] value;
      bit [127:0] word;
      bit [127:0] written[8];
      bit [31:0] definitions[8];
      bit error;
      int pool[$];
      int spreads[$];
      int legs_a[$];
      int legs_b[$];
      ahb_list batch;

      power_on();
      first_phase(1);

      // registers
      expect_register(ID, 32'h5942_0000 | depth, "ID");
      expect_register(STATUS, 32'h0000_0007, "STATUS when idle");
      expect_register(REVISION, model.revision_word(), "REVISION after reset");
      expect_register(FABRIC_STATUS, 32'h0000_0000, "FABRIC_STATUS after reset");
      expect_register(CONTROL, model.control_word(), "CONTROL after the revision probe");
      expect_register(TABLE_INDEX, 32'h0000_0000, "TABLE_INDEX after reset");
      for (int i = 0; i < 4; i++)
        expect_register(TABLE_DATA0 + 4 * i, 32'h0000_0000, "TABLE_DATA after reset");
      control_read_back(32'hFFFF_FFFF, "all ones");
      control_read_back(32'h0000_0000, "0");
      control_read_back(32'hFFFF_FFFE, "all ones but bit 0");
      control_read_back(32'h0000_0002, "bit 1 alone");
      control_read_back(32'hFFFF_FFFD, "all ones but bit 1");
      control_read_back(32'h0000_0003, "bits 0 and 1");
      control_read_back(32'hFFFF_FFFC, "all ones but bits 0 and 1");
      conflation_enabled = 0;
      model.conflation = 0;
      model.implied_only = 0;
      write_register(TABLE_INDEX, 32'hFFFF_FFFF);
      expect_register(TABLE_INDEX, 32'h0000_01FF, "TABLE_INDEX");
      write_register(TABLE_INDEX, 32'h0000_005A);
      expect_register(TABLE_INDEX, 32'h0000_005A, "TABLE_INDEX");
      for (int i = 0; i < 4; i++)
        write_register(TABLE_DATA0 + 4 * i, 32'h1234_5670 + i);
      for (int i = 0; i < 4; i++)
        expect_register(TABLE_DATA0 + 4 * i, 32'h1234_5670 + i, "TABLE_DATA");
      expect_register(TABLE_COMMAND, 32'h0000_0000, "TABLE_COMMAND read");
      write_register(TABLE_COMMAND, 32'h0000_0000);
      write_register(TABLE_COMMAND, 32'h0000_0003);
      for (int i = 0; i < 4; i++)
        expect_register(TABLE_DATA0 + 4 * i, 32'h1234_5670 + i, "TABLE_DATA after commands 0 and 3");

      // read-only registers
      write_register(ID, 32'h0);
      write_register(STATUS, 32'h0);
      write_register(REVISION, ~model.revision_word());
      write_register(UPDATES_ACCEPTED, 32'hFFFF);
      write_register(SPREAD_JOBS, 32'hFFFF);
      write_register(FABRIC_STATUS, 32'hFFFF_FFFF);
      expect_register(ID, 32'h5942_0000 | depth, "ID after a write");
      expect_register(STATUS, 32'h0000_0007, "STATUS after a write");
      expect_register(REVISION, model.revision_word(), "REVISION after a write");
      expect_register(UPDATES_ACCEPTED, 32'h0, "UPDATES_ACCEPTED after a write");
      expect_register(SPREAD_JOBS, 32'h0, "SPREAD_JOBS after a write");
      expect_register(FABRIC_STATUS, 32'h0, "FABRIC_STATUS after a write");
      forget_staged();

      // errors and their reasons
      expect_error(16'h0004, 0, 3'd2, REASON_ADDRESS, "unmapped address");
      expect_error(16'h00FC, 1, 3'd2, REASON_ADDRESS, "unmapped address");
      expect_error(16'h01FC, 0, 3'd2, REASON_ADDRESS, "unmapped address");
      if (final_revision) begin
        expect_register(CONFLATED_MESSAGES, 32'h0, "CONFLATED_MESSAGES after reset");
        write_register(CONFLATED_MESSAGES, 32'hFFFF_FFFF);
        expect_register(CONFLATED_MESSAGES, 32'h0, "CONFLATED_MESSAGES after a write");
        expect_error(16'h013C, 0, 3'd2, REASON_ADDRESS, "unmapped address");
      end else begin
        expect_error(16'h0138, 0, 3'd2, REASON_ADDRESS, "unmapped address");
      end
      expect_error(16'h0208, 1, 3'd2, REASON_ADDRESS, "unmapped address");
      expect_error(16'h0220, 0, 3'd2, REASON_ADDRESS, "unmapped address");
      expect_error(16'h0300, 1, 3'd2, REASON_ADDRESS, "unmapped address");
      expect_error(16'h8100, 0, 3'd2, REASON_ADDRESS, "unmapped address");
      expect_error(16'hFFFC, 0, 3'd2, REASON_ADDRESS, "unmapped address");
      expect_error(ID + 1, 0, 3'd2, REASON_ADDRESS, "unaligned address");
      expect_error(TABLE_DATA0 + 2, 1, 3'd2, REASON_ADDRESS, "unaligned address");
      expect_error(STATUS + 3, 0, 3'd2, REASON_ADDRESS, "unaligned address");
      expect_error(FABRIC_STATUS + 1, 0, 3'd2, REASON_ADDRESS, "unaligned address");
      expect_error(ID, 0, 3'd0, REASON_ADDRESS, "byte transfer");
      expect_error(TABLE_INDEX, 1, 3'd1, REASON_ADDRESS, "halfword transfer");
      expect_error(FABRIC_STATUS, 0, 3'd3, REASON_ADDRESS, "doubleword transfer");
      expect_error(TABLE_DATA0, 1, 3'd4, REASON_ADDRESS, "128-bit transfer");
      expect_register(TABLE_INDEX, 32'h0000_005A, "TABLE_INDEX after refused writes");
      expect_register(TABLE_DATA0, 32'h1234_5670, "TABLE_DATA0 after a refused write");
      expect_register(FABRIC_STATUS, 32'h0000_0300, "FABRIC_STATUS keeps the last reason");

      // idle, busy, unselected and SEQ
      batch = new();
      batch.add(ID, 0, 0, 3'd2, TRANS_IDLE);
      batch.add(TABLE_INDEX, 1, 32'h0000_0011, 3'd2, TRANS_BUSY);
      batch.add(TABLE_INDEX, 1, 32'h0000_0022, 3'd2, TRANS_NONSEQ, 0);
      batch.add(ID, 0, 0, 3'd2, TRANS_NONSEQ);
      batch.add(16'h0008, 0, 0, 3'd2, TRANS_IDLE);
      batch.add(TABLE_INDEX, 1, 32'h0000_0033, 3'd2, 2'd3);
      batch.add(TABLE_INDEX, 0, 0, 3'd2, 2'd3);
      ahb_run(batch);
      if (batch.items[3].error || batch.items[3].rdata != (32'h5942_0000 | depth))
        fail($sformatf("ID after idle transfers: error %b data %h", batch.items[3].error, batch.items[3].rdata));
      if (batch.items[5].error || batch.items[6].error || batch.items[6].rdata != 32'h0000_0033)
        fail($sformatf("SEQ write and read of TABLE_INDEX: %b %b %h", batch.items[5].error, batch.items[6].error,
                       batch.items[6].rdata));
      write_register(TABLE_INDEX, 32'h0000_005A);

      // back-to-back core transfers
      batch = new();
      batch.add(TABLE_DATA0 + 4, 1, 32'hCAFE_0001);
      batch.add(TABLE_DATA0 + 4, 0, 0);
      batch.add(16'h0404, 0, 0);
      batch.add(TABLE_DATA0 + 8, 1, 32'hCAFE_0002);
      batch.add(TABLE_DATA0 + 8, 0, 0);
      batch.add(FABRIC_STATUS, 0, 0);
      batch.add(FABRIC_STATUS, 1, 0);
      batch.add(ID, 0, 0);
      ahb_run(batch);
      if (batch.items[0].error || batch.items[1].error || batch.items[1].rdata != 32'hCAFE_0001)
        fail($sformatf("pipelined write and read of TABLE_DATA1: %b %b %h", batch.items[0].error, batch.items[1].error,
                       batch.items[1].rdata));
      if (!batch.items[2].error)
        fail("pipelined read of an unmapped address got OKAY");
      if (batch.items[3].error || batch.items[4].error || batch.items[4].rdata != 32'hCAFE_0002)
        fail($sformatf("write and read of TABLE_DATA2 after an ERROR: %b %b %h", batch.items[3].error,
                       batch.items[4].error, batch.items[4].rdata));
      if (batch.items[5].error || batch.items[5].rdata != 32'h0000_0300)
        fail($sformatf("FABRIC_STATUS after an unmapped read: %h", batch.items[5].rdata));
      if (batch.items[7].error || batch.items[7].rdata != (32'h5942_0000 | depth))
        fail("ID read after a FABRIC_STATUS write");
      forget_staged();

      // table word round trip
      for (int n = 0; n < 8; n++) begin
        for (int i = 0; i < 4; i++)
          written[n][32 * i +: 32] = rng.next();
        written[n][123:120] = rng.below(16);
        write_dependency_word(200 + n, written[n]);
      end
      for (int n = 0; n < 8; n++) begin
        definitions[n] = {n[0], 15'(rng.next()), 8'(220 + n), 8'(210 + n)};
        write_definition_word(250 + n, definitions[n]);
      end
      for (int n = 0; n < 8; n++) begin
        read_table(TABLE_DEPENDENCY, 200 + n, word);
        if (word !== written[n])
          fail($sformatf("dependency word %0d reads %h, written %h", 200 + n, word, written[n]));
        read_table(TABLE_DEFINITION, 250 + n, word);
        if (word[31:0] !== definitions[n])
          fail($sformatf("definition %0d reads %h, written %h", 250 + n, word[31:0], definitions[n]));
      end
      read_table(TABLE_DEFINITION, 3, word);
      if (word != 0)
        fail($sformatf("definition 3 reads %h after the sweep", word));
      read_table(TABLE_DEPENDENCY, 3, word);
      if (word != 0)
        fail($sformatf("dependency word 3 reads %h after the sweep", word));
      quiesce("tables round trip");

      // loads in mid-traffic
      for (int i = 0; i < 8; i++)
        pool.push_back(30 + i);
      for (int k = 0; k < 12; k++) begin
        spreads.push_back(100 + k);
        legs_a.push_back(30 + k % 8);
        legs_b.push_back(30 + (k * 3 + 1) % 8);
      end
      stall_percent = 15;
      stall_longest = 4;
      fork
        define_spreads(spreads, legs_a, legs_b);
        traffic(pool, 600, 4, 20, 3);
      join
      quiesce("tables loaded in mid-traffic");

      // disable, reload, redefine in mid-traffic
      fork
        begin
          write_definition(100, 0, legs_a[0], legs_b[0]);
          core_wait(50);
          write_definition(101, 0, legs_a[1], legs_b[1]);
          write_definition(100, 1, legs_a[0], legs_b[0]);
          core_wait(30);
          legs_b[2] = 37;
          plan_spread(102, legs_a[2], 37);
          write_definition(102, 1, legs_a[2], 37);
          write_dependency(37);
          legs_a[3] = 36;
          legs_b[3] = 35;
          plan_spread(103, 36, 35);
          write_dependency(36);
          write_dependency(35);
          write_definition(103, 1, 36, 35);
          for (int k = 4; k < 12; k++)
            write_definition(spreads[k], 1, legs_a[k], legs_b[k]);
          write_definition(101, 1, legs_a[1], legs_b[1]);
        end
        traffic(pool, 800, 4, 20, 3);
      join
      quiesce("tables changed in mid-traffic");

      // dependency word on a quiet leg
      stall_percent = 0;
      begin
        bit [63:0] quiet_levels[2][2];
        bit [127:0] limited;
        clear_plan();
        build_book(40, BID, 7000, 1, 2, 40);
        build_book(40, ASK, 7003, 1, 2, 40);
        build_book(41, BID, 6000, 2, 2, 50);
        build_book(41, ASK, 6005, 2, 2, 50);
        drain_updates();
        write_definition(120, 1, 40, 41);
        write_definition(121, 1, 41, 40);
        quiesce("tables spreads 120 and 121 without listing");
        for (int side = 0; side < 2; side++)
          for (int l = 0; l < 2; l++)
            quiet_levels[side][l] = model.view_level(121, side, l);

        // count field limits the list
        clear_seen();
        send(OP_ADD, BID, 40, 7005, 9);
        send(OP_ADD, ASK, 40, 6999, 9);
        send(OP_DELETE, BID, 41, 6000, 0);
        wait_idle();
        if (implied_seen[120] != 0 || implied_seen[121] != 0)
          fail("spreads that no dependency word lists published after their legs moved");
        limited = 0;
        limited[123:120] = 2;
        limited[7:0] = 122;
        limited[15:8] = 120;
        limited[23:16] = 121;
        write_dependency_word(40, limited);
        wait_idle();
        if (implied_seen[120] == 0)
          fail("spread 120 was not recomputed when a dependency word came to list it");
        if (implied_seen[121] != 0 || !same_levels(121, quiet_levels))
          fail("spread 121, listed past the count of its word, was recomputed");
        limited[123:120] = 3;
        write_dependency_word(40, limited);
        quiesce("tables dependency word written on a quiet leg");
        if (implied_seen[121] == 0)
          fail("spread 121 was not recomputed after its dependency word listed it");
      end
    endtask

    // Resets
    task load_reset_tables();
      int spreads[$];
      int legs_a[$];
      int legs_b[$];
      clear_plan();
      for (int k = 0; k < 6; k++) begin
        spreads.push_back(10 + k);
        legs_a.push_back(20 + k % 3);
        legs_b.push_back(23 + k % 3);
      end
      define_spreads(spreads, legs_a, legs_b);
    endtask

    function void build_reset_books();
      for (int i = 20; i < 26; i++) begin
        build_book(i, BID, base_price(i, BID), 1, 3, 10 + i);
        build_book(i, ASK, base_price(i, ASK) + 3, 2, 3, 30 + i);
      end
    endfunction

    task first_access_after_core_reset();
      ahb_list batch;
      batch = new();
      batch.add(FABRIC_STATUS, 0, 0);
      batch.add(ID, 0, 0);
      batch.add(REVISION, 0, 0);
      batch.add(FABRIC_STATUS, 0, 0);
      ahb_run(batch);
      if (batch.items[0].error)
        fail("FABRIC_STATUS refused right after the core reset");
      if (batch.items[0].rdata[1:0] == 0)
        fail($sformatf("FABRIC_STATUS %h shows neither reset nor clearing right after the core reset",
                       batch.items[0].rdata));
      if (!batch.items[1].error)
        fail("ID read got OKAY right after the core reset, before the clear sweep ended");
      if (!batch.items[2].error)
        fail($sformatf("REVISION read got OKAY (%h) right after the core reset, before the clear sweep ended",
                       batch.items[2].rdata));
      if (batch.items[3].error || (batch.items[3].rdata[9:8] != REASON_RESET && batch.items[3].rdata[9:8] != REASON_CLEARING))
        fail($sformatf("FABRIC_STATUS after the refused reads: error %b value %h", batch.items[3].error,
                       batch.items[3].rdata));
    endtask

    // From core reset to first update
    task after_core_reset(string label);
      longint released;
      released = core_reset_end;
      fork
        first_access_after_core_reset();
        begin
          send(OP_ADD, BID, 20, 4000, 10);
          send(OP_ADD, ASK, 20, 4010, 10);
        end
      join
      wait_core_ready();
      drain_updates();
      if (first_accept_after_reset - released > SWEEP_CYCLES + 24)
        fail($sformatf("%s: first update accepted %0d cycles after the reset ended", label,
                       first_accept_after_reset - released));
      $display("NOTE %s: first update accepted %0d cycles after core_rst_n rose", label,
               first_accept_after_reset - released);
      read_depth();
      expect_register(REVISION, model.revision_word(), "REVISION after a core reset");
      expect_register(CONTROL, model.control_word(), "CONTROL after a core reset");
      expect_register(TABLE_INDEX, 32'h0, "TABLE_INDEX after a core reset");
      expect_register(TABLE_DATA0 + 12, 32'h0, "TABLE_DATA3 after a core reset");
      wait_idle();
      check_counters();
    endtask

    // Fabric reset, then access
    task ahb_reset_with_access(string label);
      bit [31:0] pattern;
      ahb_list batch;
      ahb_reset_assert();
      pattern = rng.next();
      batch = new();
      batch.add(TABLE_DATA0 + 12, 1, pattern);
      batch.add(TABLE_DATA0 + 12, 0, 0);
      batch.add(FABRIC_STATUS, 0, 0);
      ahb_reset_hold_release();
      ahb_run(batch, 1);
      if (batch.items[0].aborted || batch.items[0].error)
        fail($sformatf("%s: write in the first cycle after the fabric reset was not taken", label));
      if (batch.items[1].error || batch.items[1].rdata !== pattern)
        fail($sformatf("%s: read after the fabric reset: error %b, expected %h, got %h", label, batch.items[1].error,
                       pattern, batch.items[1].rdata));
      if (batch.items[2].error || batch.items[2].rdata !== 32'h0)
        fail($sformatf("%s: FABRIC_STATUS after the fabric reset: error %b value %h", label, batch.items[2].error,
                       batch.items[2].rdata));
      staged[3] = pattern;
      staged_known[3] = 1;
    endtask

    // Fabric reset, then FABRIC_STATUS reads
    // The core has been up since long before, so bits 0 and 1 must read 0 from the first read on.
    task ahb_reset_then_status(string label);
      ahb_list batch;
      ahb_reset_assert();
      batch = new();
      batch.add(FABRIC_STATUS, 0, 0);
      batch.add(FABRIC_STATUS, 0, 0);
      ahb_reset_hold_release();
      ahb_run(batch, 1);
      foreach (batch.items[k]) begin
        string response;
        if (batch.items[k].aborted)
          fail($sformatf("%s: FABRIC_STATUS read %0d after the fabric reset aborted", label, k + 1));
        response = batch.items[k].error ? "ERROR" : "OKAY";
        if (batch.items[k].error || batch.items[k].rdata !== 32'h0)
          fail($sformatf("%s: FABRIC_STATUS read %0d after the fabric reset (the first in its first cycle), core up: expected OKAY with 00000000, got %s with %h",
                         label, k + 1, response, batch.items[k].rdata));
      end
    endtask

    task test_resets();
      int pool[$];
      bit [127:0] word;
      int cut_reads;

      power_on();
      first_phase(1);
      for (int i = 20; i < 26; i++)
        pool.push_back(i);
      build_reset_books();
      load_reset_tables();
      stall_percent = 20;
      traffic(pool, 300, 4, 20, 2);
      quiesce("resets start");

      // core reset in mid-traffic
      traffic(pool, 200, 4, 0, 1);
      core_wait(60);
      core_reset_assert();
      send(OP_ADD, BID, 21, 100, 1);
      core_reset_hold(0.137);
      core_reset_release();
      after_core_reset("core reset in mid-traffic");
      build_reset_books();
      drain_updates();
      load_reset_tables();
      quiesce("tables reloaded after the core reset");
      if (model.view_level(10, BID, 0)[31:0] == 0 || model.view_level(10, ASK, 0)[31:0] == 0)
        fail("reloaded spread 10 published no implied levels");
      traffic(pool, 300, 4, 20, 2);
      quiesce("after the core reset");

      // fabric reset in mid-traffic
      traffic(pool, 400, 4, 10, 2);
      core_wait(40);
      ahb_reset_with_access("fabric reset in mid-traffic");
      traffic(pool, 200, 4, 10, 2);
      quiesce("after the fabric reset");

      // both together
      traffic(pool, 300, 4, 10, 2);
      core_wait(30);
      fork
        begin
          ahb_reset_assert();
          ahb_reset_hold_release();
        end
        begin
          #0.71;
          core_reset_pulse(0.29);
        end
      join
      after_core_reset("both resets together");
      build_reset_books();
      load_reset_tables();
      traffic(pool, 200, 4, 10, 2);
      quiesce("after both resets");

      // core reset across a transfer
      stall_percent = 0;
      for (int offset = 0; offset < 10; offset++) begin
        bit [31:0] definition;
        bit [31:0] status;
        ahb_list batch;
        definition = definition_word(1, 30 + offset, 31 + offset);
        stage_word(0, definition);
        stage_index(TABLE_DEFINITION, 70 + offset);
        ahb_stretch = 0.1 + 0.23 * offset;
        model.propose_definition(70 + offset, definition);
        batch = new();
        batch.add(TABLE_COMMAND, 1, 1);
        fork
          ahb_run(batch);
          begin
            @(negedge ahb_hclk);
            repeat (offset) @(posedge ahb_hclk);
            #(0.05 + 0.11 * offset);
            core_reset_pulse(0.0);
          end
        join
        if (!batch.items[0].done)
          fail($sformatf("table write with a core reset %0d cycles into it never completed", offset));
        if (batch.items[0].error) begin
          read_register(FABRIC_STATUS, status);
          if (status[9:8] != REASON_RESET)
            fail($sformatf("table write ended by a core reset: FABRIC_STATUS %h, expected reason 1", status));
        end
        after_core_reset($sformatf("core reset %0d fabric cycles into a table write", offset));
        read_table(TABLE_DEFINITION, 70 + offset, word);
        if (word[31:0] != 0)
          fail($sformatf("definition %0d holds %h after the core reset and sweep", 70 + offset, word[31:0]));
      end

      // core reset across a read
      cut_reads = 0;
      for (int offset = 0; offset < 12; offset++) begin
        bit [15:0] address;
        bit [31:0] expected;
        bit [31:0] status;
        ahb_list batch;
        if (offset % 2 == 0) begin
          address = ID;
          expected = 32'h5942_0000 | depth;
        end else begin
          address = TABLE_DATA0 + 12;
          expected = rng.next();
          stage_word(3, expected);
        end
        ahb_stretch = 0.05 + 0.17 * offset;
        batch = new();
        batch.add(address, 0, 0);
        fork
          ahb_run(batch);
          begin
            @(negedge ahb_hclk);
            repeat (3 + offset / 2) @(posedge ahb_hclk);
            #(0.1 + 1.23 * (offset % 2) + 0.09 * offset);
            core_reset_pulse(0.0);
          end
        join
        if (!batch.items[0].done)
          fail($sformatf("read of %h with a core reset at step %0d never completed", address, offset));
        if (batch.items[0].error) begin
          cut_reads++;
          read_register(FABRIC_STATUS, status);
          if (status[9:8] != REASON_RESET)
            fail($sformatf("read of %h ended by a core reset: FABRIC_STATUS %h, expected reason 1", address,
                           status));
        end else if (batch.items[0].rdata !== expected) begin
          fail($sformatf("read of %h across a core reset returned %h, expected %h", address,
                         batch.items[0].rdata, expected));
        end
        after_core_reset($sformatf("core reset %0d steps into a read", offset));
      end
      if (cut_reads == 0)
        fail("no read across a core reset ended in ERROR");
      $display("NOTE %0d of 12 reads across a core reset ended in ERROR", cut_reads);
      build_reset_books();
      load_reset_tables();
      quiesce("after core resets during transfers");

      // fabric reset across a transfer
      for (int offset = 0; offset < 18; offset++) begin
        bit [31:0] definition;
        bit [15:0] address;
        ahb_list batch;
        definition = definition_word(1, 40 + offset, 41 + offset);
        address = (offset % 2 == 1) ? ID : TABLE_COMMAND;
        stage_word(0, definition);
        stage_index(TABLE_DEFINITION, 80 + offset);
        model.propose_definition(80 + offset, definition);
        ahb_stretch = 0.07 + 0.19 * offset;
        batch = new();
        batch.add(address, address == TABLE_COMMAND, 1);
        fork
          ahb_run(batch);
          begin
            @(negedge ahb_hclk);
            repeat (offset / 2) @(posedge ahb_hclk);
            ahb_reset_with_access($sformatf("fabric reset %0d cycles into a transfer", offset / 2));
          end
        join
        read_table(TABLE_DEFINITION, 80 + offset, word);
        if (address == TABLE_COMMAND) begin
          // old or new word
          if (word[31:0] != definition && word[31:0] != 0)
            fail($sformatf("definition %0d holds %h after a fabric reset during its write of %h", 80 + offset,
                           word[31:0], definition));
          model.write_definition(80 + offset, word[31:0], 0);
        end else if (word[31:0] != 0) begin
          fail($sformatf("definition %0d holds %h without a write", 80 + offset, word[31:0]));
        end
        expect_register(ID, 32'h5942_0000 | depth, "ID after a fabric reset");
      end
      traffic(pool, 200, 4, 10, 2);
      quiesce("after fabric resets during transfers");

      // fabric resets while updates stream
      stall_percent = 20;
      fork
        traffic(pool, 600, 4, 10, 2);
        for (int n = 0; n < 6; n++) begin
          core_wait(30 + 17 * n);
          ahb_stretch = 0.41 * n;
          ahb_reset_with_access("fabric reset while updates stream");
        end
      join
      quiesce("resets end");

      // FABRIC_STATUS first after a fabric reset
      stall_percent = 0;
      expect_register(FABRIC_STATUS, 32'h0000_0000, "FABRIC_STATUS before the fabric resets");
      for (int n = 0; n < 3; n++) begin
        core_wait(40);
        ahb_stretch = 0.61 * n;
        ahb_reset_then_status($sformatf("status read first after fabric reset %0d", n));
      end
      expect_register(ID, 32'h5942_0000 | depth, "ID after the status reads");
    endtask

    // Review findings
    task test_review();
      int spreads[$];
      int legs_a[$];
      int legs_b[$];
      real rate;
      bit [31:0] jobs_before;

      power_on();
      first_phase(1);

      // R1 store read and write
      $display("CASE R1 implied store read and write");
      for (int i = 10; i <= 26; i++) begin
        build_book(i, BID, 8000 + 20 * i, 1, 2, 30 + i);
        build_book(i, ASK, 8004 + 20 * i, 2, 2, 60 + i);
      end
      for (int k = 0; k < 3; k++) begin
        spreads.push_back(20 + k);
        legs_a.push_back(10);
        legs_b.push_back(12 + k);
      end
      for (int k = 0; k < 14; k++) begin
        spreads.push_back(30 + k);
        legs_a.push_back(11);
        legs_b.push_back(12 + k);
      end
      spreads.push_back(44);
      legs_a.push_back(11);
      legs_b.push_back(10);
      define_spreads(spreads, legs_a, legs_b);
      quiesce("R1 tables");
      jobs_before = last_spread_jobs;
      send(OP_CHANGE, BID, 10, 8200, 99);
      expected_jobs = jobs_before + 4;
      quiesce("R1 one leg change, four jobs");
      expected_jobs = -1;
      for (int n = 0; n < 20; n++) begin
        send(OP_CHANGE, BID, 10, 8200, 100 + n, n % 4);
        send(OP_CHANGE, BID, 11, 8220, 200 + n, n % 3);
        if (n % 2 == 0)
          send(OP_CHANGE, ASK, 10, 8204, 300 + n);
        core_wait(n % 5);
      end
      quiesce("R1 back-to-back jobs");

      // R2 chain and book in flight
      $display("CASE R2 chain and book in flight");
      for (int n = 0; n < 10; n++) begin
        start_capture();
        send(OP_ADD, BID, 27, 5000 + n, 5);
        send(OP_CHANGE, BID, 27, 5000 + n, 6);
        send((n % 2 == 0) ? OP_DELETE : OP_CHANGE, BID, 27, 5000 + n, 7);
        drain_updates();
        stop_capture();
        if (accept_log[1].cycle != accept_log[0].cycle + 1 || accept_log[2].cycle != accept_log[1].cycle + 1)
          fail($sformatf("three updates to one book accepted at cycles %0d, %0d, %0d", accept_log[0].cycle,
                         accept_log[1].cycle, accept_log[2].cycle));
        core_wait(8);
      end
      quiesce("R2");

      // R3 alternating books
      $display("CASE R3 two books alternating");
      build_book(28, BID, 5100, 1, 2, 5);
      build_book(29, BID, 5200, 1, 2, 5);
      drain_updates();
      core_wait(10);
      start_capture();
      for (int n = 0; n < 60; n++)
        send(OP_CHANGE, BID, 28 + n % 2, (n % 2 == 0) ? 5100 : 5200, 10 + n);
      drain_updates();
      stop_capture();
      rate = burst_rate(0, 60);
      $display("NOTE R3 two alternating books %0.3f per cycle", rate);
      if (rate < 0.5)
        fail($sformatf("two books alternating on one side ran at %0.3f per cycle", rate));
      quiesce("R3");

      // R4 outright priority
      $display("CASE R4 outright priority");
      start_capture();
      for (int n = 0; n < 200; n++)
        send(OP_CHANGE, BID, 11, 8220, 1000 + n);
      drain_updates();
      stop_capture();
      rate = burst_rate(0, 200);
      $display("NOTE R4 same-book burst on a leg of 15 spreads %0.3f per cycle", rate);
      if (rate < 1.0)
        fail($sformatf("same-book burst on a leg of 15 spreads ran at %0.3f per cycle", rate));
      quiesce("R4");

      // R5 chained writes
      $display("CASE R5 chained writes");
      build_book(90, BID, 100, 2, 4, 10);
      drain_updates();
      core_wait(8);
      send(OP_ADD, BID, 90, 95, 3);
      send(OP_CHANGE, BID, 90, 100, 4);
      core_wait(8);
      send(OP_ADD, BID, 90, 93, 5);
      send(OP_ADD, BID, 90, 93, 6);
      core_wait(8);
      send(OP_ADD, BID, 90, 97, 7);
      send(OP_ADD, ASK, 90, 120, 7);
      send(OP_CHANGE, BID, 90, 99, 8);
      core_wait(8);
      send(OP_DELETE, BID, 90, 95, 0);
      core_wait(6);
      send(OP_DELETE, BID, 90, 93, 0);
      core_wait(6);
      send(OP_DELETE, BID, 90, 97, 0);
      core_wait(6);
      for (int n = 0; n < 4; n++) begin
        send(OP_DELETE, BID, 90, shadow.book_price[90][BID][0], 0);
        core_wait(5);
      end
      quiesce("R5");

      // R6 every macro row
      $display("CASE R6 macro rows");
      for (int i = 0; i < 256; i++) begin
        send(OP_ADD, BID, i, 300 + i, 1 + i);
        send(OP_ADD, ASK, i, 700 + i, 2 + i);
      end
      for (int i = 0; i < 256; i += 51)
        for (int l = 1; l < depth; l++) begin
          send(OP_ADD, BID, i, 300 + i - l, 10 + l);
          send(OP_ADD, ASK, i, 700 + i + l, 20 + l);
        end
      drain_updates();
      for (int i = 0; i < 256; i++) begin
        send(OP_DELETE, BID, i, 300 + i, 0);
        send(OP_CHANGE, ASK, i, 700 + i, 3 + i);
      end
      spreads.delete();
      legs_a.delete();
      legs_b.delete();
      clear_plan();
      for (int s = 0; s < 256; s += 17) begin
        spreads.push_back(s);
        legs_a.push_back((s * 7 + 3) % 256);
        legs_b.push_back((s * 11 + 200) % 256);
      end
      define_spreads(spreads, legs_a, legs_b);
      drain_updates();
      for (int s = 0; s < 256; s += 17)
        if (shadow.full_levels((s * 7 + 3) % 256, BID) > 0)
          send(OP_CHANGE, BID, (s * 7 + 3) % 256, shadow.book_price[(s * 7 + 3) % 256][BID][0], 999);
      quiesce("R6");

      // R7 price limits
      $display("CASE R7 price limits");
      clear_plan();
      spreads.delete();
      legs_a.delete();
      legs_b.delete();
      spreads.push_back(150);
      legs_a.push_back(150);
      legs_b.push_back(151);
      spreads.push_back(151);
      legs_a.push_back(151);
      legs_b.push_back(150);
      define_spreads(spreads, legs_a, legs_b);
      send(OP_ADD, BID, 150, 1073741824, 5);
      send(OP_ADD, BID, 150, 1073741823, 5);
      send(OP_ADD, BID, 150, -1073741823, 6);
      send(OP_ADD, ASK, 150, -1073741824, 5);
      send(OP_ADD, ASK, 150, -1073741823, 7);
      send(OP_ADD, ASK, 150, 1073741823, 8);
      send(OP_ADD, ASK, 151, -1073741823, 9);
      send(OP_ADD, ASK, 151, 1073741823, 10);
      send(OP_ADD, BID, 151, 1073741823, 11);
      send(OP_ADD, BID, 151, -1073741823, 12);
      send(OP_ADD, BID, 151, -1073741824, 12);
      quiesce("R7");
      if (model.view_level(150, BID, 0) != {32'h7FFF_FFFE, 32'd5})
        fail($sformatf("R7: implied bid of spread 150 is %s, expected 2147483646 x 5",
                       describe_level(model.view_level(150, BID, 0))));
      if (model.view_level(150, ASK, 0) != {32'h8000_0002, 32'd7})
        fail($sformatf("R7: implied ask of spread 150 is %s, expected -2147483646 x 7",
                       describe_level(model.view_level(150, ASK, 0))));

      // R8 loads and resets
      $display("CASE R8 table loads and resets");
      build_book(40, BID, 9000, 1, 2, 20);
      build_book(40, ASK, 9002, 1, 2, 20);
      build_book(41, BID, 4000, 1, 2, 30);
      build_book(41, ASK, 4003, 1, 2, 30);
      build_book(42, BID, 9100, 1, 2, 40);
      build_book(42, ASK, 9104, 1, 2, 40);
      drain_updates();
      clear_plan();
      plan_spread(9, 40, 41);
      plan_spread(9, 42, 41);
      write_dependency(40);
      write_dependency(41);
      write_dependency(42);
      write_definition(9, 1, 40, 41);
      quiesce("R8 spread 9 defined");
      if (model.view_level(9, BID, 0)[31:0] == 0)
        fail("R8: spread 9 published no implied bid");
      write_definition(9, 0, 40, 41);
      quiesce("R8 spread 9 disabled");
      for (int side = 0; side < 2; side++)
        for (int l = 0; l < 2; l++)
          if (model.view_level(9, side, l)[31:0] != 0)
            fail("R8: spread 9 still holds a level after it was disabled");
      write_definition(9, 1, 42, 41);
      quiesce("R8 spread 9 redefined");
      core_reset_pulse(0.2);
      wait_core_ready();
      read_depth();
      build_book(40, BID, 9000, 1, 2, 20);
      build_book(40, ASK, 9002, 1, 2, 20);
      build_book(41, BID, 4000, 1, 2, 30);
      build_book(41, ASK, 4003, 1, 2, 30);
      drain_updates();
      clear_plan();
      core_wait(20);
      write_definition(9, 1, 40, 41);
      quiesce("R8 reload after a core reset");
      if (model.view_level(9, BID, 0)[31:0] == 0 || model.view_level(9, ASK, 0)[31:0] == 0)
        fail("R8: the reloaded spread 9 published nothing");
      plan_spread(9, 40, 41);
      write_dependency(40);
      write_dependency(41);

      // case 1 refresh and leg change
      $display("CASE 1 refresh and leg change overlap");
      build_book(50, BID, 6100, 1, 2, 15);
      build_book(50, ASK, 6104, 1, 2, 15);
      build_book(51, BID, 5100, 2, 2, 25);
      build_book(51, ASK, 5105, 2, 2, 25);
      build_book(52, BID, 5000, 3, 2, 35);
      build_book(52, ASK, 5007, 3, 2, 35);
      spreads.delete();
      legs_a.delete();
      legs_b.delete();
      clear_plan();
      plan_spread(170, 50, 51);
      for (int k = 0; k < 3; k++) begin
        spreads.push_back(160 + k);
        legs_a.push_back(50);
        legs_b.push_back(51 + k % 2);
      end
      spreads.push_back(170);
      legs_a.push_back(52);
      legs_b.push_back(51);
      define_spreads(spreads, legs_a, legs_b);
      quiesce("case 1 tables");
      for (int offset = 0; offset < 32; offset++) begin
        bit [31:0] definition;
        definition = definition_word(1, (offset % 2 == 0) ? 50 : 52, 51);
        stage_word(0, definition);
        stage_index(TABLE_DEFINITION, 170);
        fork
          begin
            int lower;
            model.propose_definition(170, definition);
            lower = model.delivered_index;
            write_register(TABLE_COMMAND, 1);
            model.write_definition(170, definition, lower);
          end
          begin
            core_wait(offset);
            send(OP_CHANGE, BID, 50, 6100, 40 + offset);
          end
        join
        core_wait(20);
      end
      quiesce("case 1");

      // case 2 mirror buffer
      $display("CASE 2 mirror buffer under spread reads");
      clear_plan();
      spreads.delete();
      legs_a.delete();
      legs_b.delete();
      for (int k = 0; k < 6; k++) begin
        build_book(60 + k, BID, 7100 + 10 * k, 1, 2, 10);
        build_book(60 + k, ASK, 7105 + 10 * k, 1, 2, 10);
        build_book(70 + k, BID, 3100 + 10 * k, 2, 2, 20);
        build_book(70 + k, ASK, 3103 + 10 * k, 2, 2, 20);
        spreads.push_back(180 + k);
        legs_a.push_back(60 + k);
        legs_b.push_back(70 + k);
      end
      build_book(80, BID, 9900, 1, 2, 50);
      build_book(80, ASK, 9903, 1, 2, 50);
      for (int k = 0; k < 12; k++) begin
        spreads.push_back(190 + k);
        legs_a.push_back(80);
        legs_b.push_back((k % 2 == 0) ? 60 + k / 2 : 70 + k / 2);
      end
      define_spreads(spreads, legs_a, legs_b);
      quiesce("case 2 tables");
      for (int round = 0; round < 4; round++) begin
        send(OP_CHANGE, BID, 80, 9900, 60 + round);
        for (int k = 0; k < 6; k++) begin
          send(OP_CHANGE, BID, 60 + k, 7100 + 10 * k, 100 + 10 * round + k);
          send(OP_CHANGE, BID, 70 + k, 3100 + 10 * k, 200 + 10 * round + k);
          send(OP_CHANGE, BID, 60 + k, 7100 + 10 * k, 300 + 10 * round + k);
          send(OP_ADD, BID, 60 + k, 7101 + 10 * k, 400 + 10 * round + k);
          send(OP_DELETE, BID, 60 + k, 7101 + 10 * k, 0);
        end
        core_wait(round * 3);
      end
      quiesce("case 2");

      // case 3 late dependency word
      $display("CASE 3 dependency word written after a leg change");
      begin
        bit [63:0] quiet_levels[2][2];
        build_book(92, BID, 6600, 1, 2, 12);
        build_book(92, ASK, 6602, 1, 2, 12);
        build_book(93, BID, 2600, 1, 2, 22);
        build_book(93, ASK, 2603, 1, 2, 22);
        drain_updates();
        clear_plan();
        write_dependency_word(92, 0);
        write_dependency_word(93, 0);
        write_definition(200, 1, 92, 93);
        quiesce("case 3 spread defined");
        for (int side = 0; side < 2; side++)
          for (int l = 0; l < 2; l++)
            quiet_levels[side][l] = model.view_level(200, side, l);
        if (quiet_levels[BID][0][31:0] == 0)
          fail("case 3: spread 200 published no implied bid");
        clear_seen();
        send(OP_ADD, BID, 92, 6605, 3);
        send(OP_DELETE, ASK, 93, 2603, 0);
        wait_idle();
        if (implied_seen[200] != 0 || !same_levels(200, quiet_levels))
          fail("case 3: spread 200 published although no dependency word lists it");
        plan_spread(200, 92, 93);
        write_dependency(92);
        quiesce("case 3 dependency word written");
        if (implied_seen[200] == 0)
          fail("case 3: writing the dependency word did not recompute spread 200");
      end

      // case 4 access after fabric reset
      $display("CASE 4 access in the first cycle after the fabric reset");
      for (int n = 0; n < 6; n++) begin
        ahb_stretch = 0.37 * n;
        ahb_reset_with_access("case 4");
      end
      expect_register(ID, 32'h5942_0000 | depth, "ID after case 4");

      // case 5 rejects behind leg change
      $display("CASE 5 rejected updates behind a leg change");
      build_book(94, BID, 1500, 1, 2, 12);
      build_book(94, ASK, 1502, 1, 2, 12);
      build_book(95, BID, 700, 1, 2, 22);
      build_book(95, ASK, 703, 1, 2, 22);
      drain_updates();
      clear_plan();
      plan_spread(210, 94, 95);
      write_dependency(94);
      write_dependency(95);
      write_definition(210, 1, 94, 95);
      quiesce("case 5 tables");
      for (int n = 0; n < 3; n++) begin
        longint first_implied;
        start_capture();
        send(OP_ADD, BID, 94, 1501 + n, 5 + n);
        for (int r = 0; r < 20; r++) begin
          if (r % 2 == 0)
            send(OP_CHANGE, BID, 94, 1400 - r, 3);
          else
            send(OP_ADD, BID, 94, 1501 + n, 3);
        end
        wait_idle();
        stop_capture();
        first_implied = -1;
        foreach (publish_log[m])
          if (first_implied < 0 && publish_log[m].data[127:126] == 1 && publish_log[m].data[118:111] == 210)
            first_implied = publish_log[m].cycle;
        if (first_implied < 0)
          fail("case 5: spread 210 never published");
        $display("NOTE case 5 round %0d: implied message %0d cycles after the raise", n,
                 first_implied - accept_log[0].cycle);
        if (first_implied - accept_log[0].cycle > 12)
          fail($sformatf("case 5: implied message %0d cycles after the raise, limit 12",
                         first_implied - accept_log[0].cycle));
      end
      quiesce("case 5");
    endtask

    // Edge cases
    task test_edges();
      power_on();
      first_phase(1);
      edges_price_bits();
      edges_implied_zero();
      edges_service_order();
      edges_table_port();
      edges_leg_change_latency();
    endtask

    // Standard levels put back after a test insert pushed the last one off
    function void refill_book(int instrument, int side, int best, int step, bit [31:0] quantity);
      for (int l = 0; l < depth; l++) begin
        int price;
        price = (side == BID) ? best - l * step : best + l * step;
        if (shadow.full_levels(instrument, side) < depth && shadow.find_price(instrument, side, price) < 0)
          send(OP_ADD, side, instrument, price, quantity + l);
      end
    endfunction

    function void remove_price(int instrument, int side, int price);
      if (shadow.find_price(instrument, side, price) >= 0)
        send(OP_DELETE, side, instrument, price, 0);
    endfunction

    // Prices one bit away from a level and from the job ahead
    // Bits 30 and 31 of a price in range are always equal, so bits 0 to 29 are the ones that
    // can differ alone.
    task edges_price_bits();
      int instrument;
      instrument = 12;
      $display("CASE E1 prices one bit away from a level");
      for (int side = 0; side < 2; side++) begin
        int best;
        int step;
        best = (side == BID) ? 1000 : -5000;
        step = (side == BID) ? 2 : 3;
        build_book(instrument, side, best, step, depth, 40);
        drain_updates();

        // changes next to every level
        for (int k = 0; k < 30; k++)
          for (int l = 0; l < depth; l++)
            send(OP_CHANGE, side, instrument, shadow.book_price[instrument][side][l] ^ (1 << k), 5 + l,
                 ((k + l) % 4 == 0) ? 1 : 0);

        // inserts next to a level
        for (int k = 0; k < 30; k++) begin
          int price;
          price = shadow.book_price[instrument][side][k % depth] ^ (1 << k);
          send(OP_ADD, side, instrument, price, 6, k % 2);
          remove_price(instrument, side, price);
          refill_book(instrument, side, best, step, 40);
        end

        // changes and inserts next to the job ahead
        for (int k = 0; k < 30; k++) begin
          int level;
          int price;
          int inserted;
          level = k % (depth - 1);
          price = shadow.book_price[instrument][side][level];
          inserted = (side == BID) ? price - 1 : price + 1;
          core_wait(k % 3);
          send(OP_CHANGE, side, instrument, price, 70 + k);
          send(OP_CHANGE, side, instrument, price ^ (1 << k), 3);
          send(OP_ADD, side, instrument, inserted, 80 + k, 2);
          send(OP_CHANGE, side, instrument, inserted ^ (1 << k), 4);
          remove_price(instrument, side, inserted);
          refill_book(instrument, side, best, step, 40);
          send(OP_ADD, side, instrument, inserted, 90 + k, 2);
          send(OP_ADD, side, instrument, inserted ^ (1 << k), 5);
          remove_price(instrument, side, inserted);
          remove_price(instrument, side, inserted ^ (1 << k));
          refill_book(instrument, side, best, step, 40);

          // the price that the job ahead has just inserted
          send(OP_ADD, side, instrument, inserted, 60 + k, 2);
          send(OP_CHANGE, side, instrument, inserted, 65 + k);
          remove_price(instrument, side, inserted);
          refill_book(instrument, side, best, step, 40);
        end
      end
      quiesce("E1");
    endtask

    // Receiver view of a spread against the current books
    task await_implied(int spread, string label);
      bit [127:0] bid_pair;
      bit [127:0] ask_pair;
      longint start;
      drain_updates();
      model.implied_at(model.definition[spread], model.applied, bid_pair, ask_pair);
      start = cycle;
      while (model.view_level(spread, BID, 0) != level_word(bid_pair, 0) ||
             model.view_level(spread, BID, 1) != level_word(bid_pair, 1) ||
             model.view_level(spread, ASK, 0) != level_word(ask_pair, 0) ||
             model.view_level(spread, ASK, 1) != level_word(ask_pair, 1)) begin
        if (cycle - start > 200)
          fail($sformatf("%s: spread %0d expected bid %s, %s ask %s, %s; received bid %s, %s ask %s, %s", label,
                         spread, describe_level(level_word(bid_pair, 0)), describe_level(level_word(bid_pair, 1)),
                         describe_level(level_word(ask_pair, 0)), describe_level(level_word(ask_pair, 1)),
                         describe_level(model.view_level(spread, BID, 0)), describe_level(model.view_level(spread, BID, 1)),
                         describe_level(model.view_level(spread, ASK, 0)), describe_level(model.view_level(spread, ASK, 1))));
        @(negedge core_clk);
      end
    endtask

    // Implied level 1 at price 0, with one quantity bit set
    task edges_implied_zero();
      int leg_a;
      int leg_b;
      int spread;
      leg_a = 20;
      leg_b = 21;
      spread = 30;
      $display("CASE E2 implied levels at price 0");
      send(OP_ADD, BID, leg_a, 200, 9);
      send(OP_ADD, ASK, leg_a, 100, 7);
      send(OP_ADD, BID, leg_b, 110, 32'hFFFF_FFFF);
      send(OP_ADD, ASK, leg_b, 190, 32'hFFFF_FFFF);
      drain_updates();
      clear_plan();
      plan_spread(spread, leg_a, leg_b);
      write_definition(spread, 1, leg_a, leg_b);
      write_dependency(leg_a);
      write_dependency(leg_b);
      quiesce("E2 tables");

      // Second levels of leg A at the prices of leg B's first levels give 0 x 2^j in both lanes.
      for (int j = 0; j < 32; j++) begin
        send(OP_ADD, BID, leg_a, 190, 32'd1 << j);
        send(OP_ADD, ASK, leg_a, 110, 32'd1 << j);
        await_implied(spread, $sformatf("E2 set at 0 x %0d", 32'd1 << j));
        if (model.view_level(spread, BID, 1) != {32'd0, 32'd1 << j} ||
            model.view_level(spread, ASK, 1) != {32'd0, 32'd1 << j})
          fail($sformatf("E2: implied levels 1 are bid %s and ask %s, expected 0 x %0d",
                         describe_level(model.view_level(spread, BID, 1)),
                         describe_level(model.view_level(spread, ASK, 1)), 32'd1 << j));
        if (j % 2 == 0) begin
          send(OP_DELETE, BID, leg_a, 190, 0);
          send(OP_DELETE, ASK, leg_a, 110, 0);
          await_implied(spread, $sformatf("E2 clear of 0 x %0d by leg A", 32'd1 << j));
        end else begin
          send(OP_DELETE, ASK, leg_b, 190, 0);
          send(OP_DELETE, BID, leg_b, 110, 0);
          await_implied(spread, $sformatf("E2 clear of 0 x %0d by leg B", 32'd1 << j));
          send(OP_DELETE, BID, leg_a, 190, 0);
          send(OP_DELETE, ASK, leg_a, 110, 0);
          send(OP_ADD, BID, leg_b, 110, 32'hFFFF_FFFF);
          send(OP_ADD, ASK, leg_b, 190, 32'hFFFF_FFFF);
          await_implied(spread, "E2 leg B back");
        end
      end
      quiesce("E2");
    endtask

    // Service order of the pending set
    // Each round raises leg changes on instruments 40 and 50 while the walker serves a list of
    // 15 undefined spreads, and the spreads of 40 and 50 must then run in the order of the set
    // after the last served index, whatever order the changes came in.
    task edges_service_order();
      bit [127:0] walk_word;
      bit [127:0] word;
      $display("CASE E3 service order of the pending set");
      build_book(60, BID, 3000, 1, 2, 50);
      build_book(60, ASK, 3004, 1, 2, 60);
      build_book(40, BID, 5000, 1, 2, 20);
      build_book(50, BID, 6000, 1, 2, 30);
      build_book(5, BID, 800, 1, 2, 10);
      build_book(45, BID, 900, 1, 2, 10);
      drain_updates();
      write_definition(140, 1, 40, 60);
      write_definition(150, 1, 50, 60);
      word = 0;
      word[123:120] = 1;
      word[7:0] = 140;
      write_dependency_word(40, word);
      word[7:0] = 150;
      write_dependency_word(50, word);
      walk_word = 0;
      walk_word[123:120] = 15;
      for (int n = 0; n < 15; n++)
        walk_word[8 * n +: 8] = 220 + n;
      write_dependency_word(45, walk_word);
      write_dependency_word(5, walk_word);
      quiesce("E3 tables");

      for (int round = 0; round < 2; round++) begin
        int lead;
        int first;
        int second;
        int expected_first;
        int seen_first;
        if (round == 0) begin
          lead = 5;
          first = 50;
          second = 40;
          expected_first = 140;
        end else begin
          write_dependency_word(45, walk_word);
          wait_idle();
          lead = 45;
          first = 40;
          second = 50;
          expected_first = 150;
        end
        start_capture();
        send(OP_ADD, BID, lead, shadow.book_price[lead][BID][0] + 1, 11 + round);
        send(OP_ADD, BID, first, shadow.book_price[first][BID][0] + 1, 21 + round);
        send(OP_ADD, BID, second, shadow.book_price[second][BID][0] + 1, 31 + round);
        wait_idle();
        stop_capture();
        seen_first = -1;
        foreach (publish_log[m])
          if (seen_first < 0 && publish_log[m].data[127:126] == 1 &&
              (publish_log[m].data[118:111] == 140 || publish_log[m].data[118:111] == 150))
            seen_first = publish_log[m].data[118:111];
        if (seen_first != expected_first)
          fail($sformatf("E3 round %0d: last served instrument %0d, leg changes on %0d then %0d; spread %0d published first, expected %0d",
                         round, lead, first, second, seen_first, expected_first));
      end
      quiesce("E3");
    endtask

    // Dependency table access while the walker reads its own words
    // Leg changes on 32 unlisted instruments keep the pending set full, so the walker reads a
    // dependency word in most service slots while the table words of 200 to 203 are read and
    // written.
    task edges_table_port();
      bit [127:0] word;
      bit done;
      $display("CASE E4 dependency table access under a walker backlog");
      for (int i = 0; i < 32; i++)
        build_book(100 + i, BID, 4000 + 10 * i, 1, 2, 5);
      drain_updates();
      for (int n = 0; n < 4; n++) begin
        word = {rng.next(), rng.next()};
        word[123:120] = 0;
        write_dependency_word(200 + n, word);
      end
      quiesce("E4 tables");

      done = 0;
      fork
        begin
          for (int n = 0; n < 12; n++) begin
            int index;
            index = 200 + (n * 3) % 4;
            if (n % 4 == 3) begin
              word = {rng.next(), rng.next()};
              word[123:120] = 0;
              write_dependency_word(index, word);
            end else begin
              read_table(TABLE_DEPENDENCY, index, word);
              if (word !== model.dependency[index])
                fail($sformatf("E4: dependency word %0d reads %h, last written %h", index, word,
                               model.dependency[index]));
            end
          end
          done = 1;
        end
        begin
          int n;
          n = 0;
          while (!done) begin
            send(OP_CHANGE, BID, 100 + n % 32, shadow.book_price[100 + n % 32][BID][0], 1 + n % 53);
            n++;
            while (update_queue.size() > 8)
              @(negedge core_clk);
          end
        end
      join
      quiesce("E4 after the backlog");
      for (int n = 0; n < 4; n++) begin
        read_table(TABLE_DEPENDENCY, 200 + n, word);
        if (word !== model.dependency[200 + n])
          fail($sformatf("E4: dependency word %0d reads %h after the backlog, last written %h", 200 + n, word,
                         model.dependency[200 + n]));
      end
    endtask

    // Leg change behind other updates
    // Spread 20 prices the bid of instrument 10 against the ask of 11 and is listed only in the
    // dependency word of 10. A leg change that meets no other walker work must bring the
    // spread's first implied message within 12 cycles of its acceptance, whatever updates were
    // accepted in the cycles before it. Each round starts from an idle design two cycles before
    // an acceptance in a cycle of the given parity, so that both phases of the walker's job rule
    // are seen.
    task leg_change_round(int parity);
      do
        @(negedge core_clk);
      while (cycle % 2 != parity);
      #(core_period / 4);
      start_capture();
    endtask

    task leg_change_latency(string label, output longint latency);
      longint accepted;
      longint published;
      wait_idle();
      stop_capture();
      accepted = accept_log[1].cycle;
      published = -1;
      foreach (publish_log[m])
        if (published < 0 && publish_log[m].data[127:126] == 1 && publish_log[m].data[118:111] == 20)
          published = publish_log[m].cycle;
      if (published < 0)
        fail($sformatf("E5 %s: spread 20 never published after the leg change on instrument 10 (accepted at cycle %0d)",
                       label, accepted));
      latency = published - accepted;
      $display("NOTE E5 %s: leg change accepted at cycle %0d, first implied message of spread 20 %0d cycles later",
               label, accepted, latency);
      if (latency > 12)
        fail($sformatf("E5 %s: first implied message of spread 20 came %0d cycles after the leg change on instrument 10 was accepted (cycle %0d), expected at most 12",
                       label, latency, accepted));
    endtask

    task edges_leg_change_latency();
      bit [127:0] word;
      longint latency;
      longint most;
      int round;
      $display("CASE E5 leg change latency behind other updates");
      build_book(10, BID, 1000, 1, 2, 20);
      send(OP_ADD, ASK, 11, 50, 1000000);
      for (int l = 0; l < 3; l++) begin
        send(OP_ADD, ASK, 90, 400 + l, 5);
        send(OP_ADD, BID, 90, 300 - l, 5);
      end
      drain_updates();
      write_definition(20, 1, 10, 11);
      word = 0;
      word[123:120] = 1;
      word[7:0] = 20;
      write_dependency_word(10, word);
      quiesce("E5 tables");

      // after a change at level 2 of a book that no spread uses
      // A change on the ask of 90 leaves the bid banks free, so the leg change issues in the cycle
      // after its acceptance at every spacing. After a change on the bid of 90 the bank slot rule
      // holds a leg change accepted three cycles later for one cycle.
      most = 0;
      round = 0;
      for (int spacing = 1; spacing <= 3; spacing++) begin
        for (int side = ASK; side >= BID; side--) begin
          for (int parity = 0; parity < 2; parity++) begin
            string label;
            label = $sformatf("%0d cycles after a change at %s level 2 of instrument 90", spacing,
                              (side == ASK) ? "ask" : "bid");
            if (spacing == 1)
              label = (side == ASK) ? "1 cycle after a change at ask level 2 of instrument 90" :
                                      "1 cycle after a change at bid level 2 of instrument 90";
            leg_change_round(parity);
            send(OP_CHANGE, side, 90, shadow.book_price[90][side][2], 10 + round);
            send(OP_ADD, BID, 10, shadow.book_price[10][BID][0] + 1, 30 + round, spacing - 1);
            round++;
            drain_updates();
            if (accept_log.size() != 2 || accept_log[1].cycle - accept_log[0].cycle != spacing)
              fail($sformatf("E5 %s: the two updates were accepted at cycles %0d and %0d, intended %0d apart", label,
                             accept_log[0].cycle, accept_log[accept_log.size() - 1].cycle, spacing));
            leg_change_latency(label, latency);
            if (latency > most)
              most = latency;
          end
        end
      end

      // second in a run of rejected updates on its own book
      for (int parity = 0; parity < 2; parity++) begin
        string label;
        label = "second in a run on its own book, after a rejected delete and before 19 more";
        leg_change_round(parity);
        send(OP_DELETE, BID, 10, 500, 0);
        send(OP_ADD, BID, 10, shadow.book_price[10][BID][0] + 1, 50 + parity);
        for (int r = 0; r < 19; r++)
          send(OP_DELETE, BID, 10, 499 - r, 0);
        drain_updates();
        if (accept_log.size() != 21)
          fail($sformatf("E5 %s: %0d updates accepted, sent 21", label, accept_log.size()));
        for (int k = 1; k < 21; k++)
          if (accept_log[k].cycle != accept_log[k - 1].cycle + 1)
            fail($sformatf("E5 %s: updates %0d and %0d of the run accepted at cycles %0d and %0d, intended back to back",
                           label, k, k + 1, accept_log[k - 1].cycle, accept_log[k].cycle));
        leg_change_latency(label, latency);
        if (latency > most)
          most = latency;
      end
      $display("NOTE E5 largest latency %0d cycles", most);
      quiesce("E5");
    endtask


    // Directed conflation cases
    // A case holds pub_ready low and sends its updates far enough apart that
    // each one's messages have entered the output stage before the next. The
    // stage model then gives the exact stream of either revision, and on the
    // final revision the exact count of removed messages.
    task case_begin(string label);
      bit [31:0] outright;
      bit [31:0] implied;
      wait_idle();
      read_register(OUTRIGHT_MESSAGES, outright);
      read_register(IMPLIED_MESSAGES, implied);
      case_transfers = outright + implied;
      $display("CASE %s", label);
      stage = new(model, final_revision ? 8 : 1, final_revision);
      model.effects.delete();
      model.record_effects = 1;
      ready_forced = 1;
      ready_value = 0;
      start_capture();
    endtask

    // Effects of the updates accepted since the last call, in order
    task case_feed();
      while (model.effects.size() > 0) begin
        effect_t effect;
        effect = model.effects.pop_front();
        if (effect.has_message) begin
          stage.send(effect.message);
          stage.cycle(0, model.control);
        end
        if (effect.leg >= 0)
          stage.leg_jobs(effect.leg, effect.index);
        stage.settle(model.control);
      end
    endtask

    // The base revision stops taking updates once its queues fill, so the
    // wait for acceptance is bounded and the rest is fed after the release.
    task case_step(int settle_cycles = 36);
      longint start;
      start = cycle;
      while ((update_queue.size() > 0 || upd_valid) && cycle - start < 400)
        @(negedge core_clk);
      core_wait(settle_cycles);
      case_feed();
    endtask

    task case_send(int op, int side, int instrument, int price, bit [31:0] quantity);
      send(op, side, instrument, price, quantity);
      case_step();
    endtask

    task case_change(int side, int instrument, int level, bit [31:0] quantity);
      case_send(OP_CHANGE, side, instrument, shadow.book_price[instrument][side][level], quantity);
    endtask

    // Refresh job of a definition written in a stall
    task case_define(int spread, int leg_a, int leg_b);
      write_definition(spread, 1, leg_a, leg_b);
      core_wait(36);
      stage.job(spread, model.definition[spread], model.applied);
      stage.settle(model.control);
    endtask

    // One cycle of pub_ready high
    task case_pulse();
      @(negedge core_clk);
      ready_pulse_cycle = cycle + 2;
      core_wait(40);
      stage.cycle(1, model.control);
      stage.settle(model.control);
      case_feed();
    endtask

    // STATUS and the counters while messages wait. Every message that entered
    // the stage has been transferred, removed, or still waits.
    task case_status(string label, bit modelled = 1, bit [31:0] status = 32'h0000_0003);
      bit [31:0] value;
      bit [31:0] outright;
      bit [31:0] implied;
      bit [31:0] conflated;
      int waiting;
      read_register(STATUS, value);
      if (value != status)
        fail($sformatf("%s: STATUS %h while messages wait behind a stalled stream, expected %h", label, value,
                       status));
      if (!modelled)
        return;
      read_register(OUTRIGHT_MESSAGES, outright);
      read_register(IMPLIED_MESSAGES, implied);
      conflated = conflated_last;
      if (final_revision)
        read_register(CONFLATED_MESSAGES, conflated);
      waiting = stage.waiting() + stage.output_valid;
      if (conflated - conflated_last != stage.removed)
        fail($sformatf("%s: CONFLATED_MESSAGES rose by %0d in the stall, the stage model removes %0d", label,
                       conflated - conflated_last, stage.removed));
      if (outright + implied - case_transfers + conflated - conflated_last + waiting != stage.entered)
        fail($sformatf("%s: %0d messages entered the stage, but %0d were transferred, %0d removed and %0d wait",
                       label, stage.entered, outright + implied - case_transfers, conflated - conflated_last,
                       waiting));
    endtask

    task compare_stream(string label);
      int count;
      count = (publish_log.size() > stage.left.size()) ? publish_log.size() : stage.left.size();
      if (stage.fault != "")
        fail($sformatf("%s: %s", label, stage.fault));
      for (int k = 0; k < count; k++) begin
        if (k >= publish_log.size() || k >= stage.left.size() || publish_log[k].data != stage.left[k]) begin
          string report;
          report = "";
          for (int m = 0; m < count && m < 24; m++)
            report = {report, $sformatf("\n  %0d: expected %s\n     got %s", m,
                                        (m < stage.left.size()) ? describe_message(stage.left[m]) : "nothing",
                                        (m < publish_log.size()) ? describe_message(publish_log[m].data) : "nothing")};
          fail($sformatf("%s: stream differs from the stage model at message %0d:%s", label, k, report));
        end
      end
    endtask

    // Release and compare. The count of removals is the case's own claim on
    // the final revision, so a wrong stage model cannot make a case empty.
    task case_release(string label, int removals, bit exact_on_base = 1);
      ready_forced = 0;
      wait_idle();
      case_feed();
      stage.drain(model.control);
      stop_capture();
      model.record_effects = 0;
      model.effects.delete();
      if (final_revision || exact_on_base)
        compare_stream(label);
      if (final_revision) begin
        if (stage.removed != removals)
          fail($sformatf("%s: the stage model removes %0d messages, the case expects %0d", label, stage.removed,
                         removals));
        expect_register(CONFLATED_MESSAGES, conflated_last + stage.removed, {label, ": CONFLATED_MESSAGES"});
        conflated_last = conflated_last + stage.removed;
        conflation_used = conflation_enabled;
      end
      if (final_revision || exact_on_base) begin
        bit [31:0] outright;
        bit [31:0] implied;
        read_register(OUTRIGHT_MESSAGES, outright);
        read_register(IMPLIED_MESSAGES, implied);
        if (outright + implied - case_transfers + stage.removed != stage.entered)
          fail($sformatf("%s: %0d messages entered the stage, but %0d were transferred and %0d removed", label,
                         stage.entered, outright + implied - case_transfers, stage.removed));
      end
      $display("NOTE %s: %0d messages, %0d removed, %0d of them in place, at most %0d waiting", label,
               publish_log.size(), stage.removed, stage.in_place, stage.most_waiting);
    endtask

    // Books and spreads of the directed cases
    task conflation_setup();
      clear_plan();
      build_book(12, BID, 100, 1, 1, 5);
      build_book(40, ASK, 40, 1, 1, 1000);
      build_book(41, BID, 300, 1, 1, 9);
      build_book(41, ASK, 30, 1, 1, 2000);
      send(OP_ADD, BID, 20, 101, 2);
      send(OP_ADD, BID, 20, 100, 5);
      send(OP_ADD, BID, 20, 98, 3);
      send(OP_ADD, BID, 20, 96, 1);
      for (int b = 0; b < 8; b++)
        build_book(100 ^ (1 << b), BID, base_price(100 ^ (1 << b), BID), 2, depth, 10 + b);
      build_book(100, BID, base_price(100, BID), 2, depth, 9);
      build_book(100, ASK, base_price(100, ASK), 2, depth, 30);
      build_book(30, ASK, base_price(30, ASK), 2, 4, 60);
      for (int i = 30; i <= 31; i++)
        build_book(i, BID, base_price(i, BID), 2, depth, 40 + i);
      for (int i = 44; i <= 45; i++)
        build_book(i, BID, base_price(i, BID), 2, 4, 50 + i);
      for (int i = 60; i <= 67; i++)
        build_book(i, BID, base_price(i, BID), 2, 4, 20 + i);
      build_book(70, BID, base_price(70, BID), 2, 3, 70);
      for (int i = 1; i <= 8; i++)
        build_book(i, BID, base_price(i, BID), 2, 2, 80 + i);
      drain_updates();

      // spread 9 over 12 and 40, spread 12 listed on 41 but not yet defined
      plan_spread(9, 12, 40);
      plan_spread(12, 41, 40);
      write_definition(9, 1, 12, 40);
      write_dependency(12);
      write_dependency(40);
      write_dependency(41);
      quiesce("conflation tables");
    endtask

    // Replacement of outright changes
    task conflation_outright();

      case_begin("delete behind a change (case 1)");
      case_change(BID, 70, 1, 71);
      case_change(BID, 30, 2, 101);
      case_send(OP_DELETE, BID, 30, shadow.book_price[30][BID][5], 0);
      case_change(BID, 30, 2, 102);
      case_status("delete behind a change");
      case_release("delete behind a change", 0);

      case_begin("insert and delete of other books behind a change");
      case_change(BID, 70, 1, 72);
      case_change(BID, 30, 2, 103);
      case_send(OP_ADD, ASK, 30, shadow.book_price[30][ASK][0] - 1, 7);
      case_send(OP_DELETE, BID, 31, shadow.book_price[31][BID][3], 0);
      case_change(BID, 30, 2, 104);
      case_release("insert and delete of other books behind a change", 1);

      // Each near miss differs from the key in one bit of the id, or in the
      // side or one bit of the level, and waits behind the entry that matches.
      case_begin("near misses of the id, full buffer");
      case_change(BID, 70, 1, 73);
      case_change(BID, 100, 1, 111);
      for (int b = 0; b < 7; b++)
        case_change(BID, 100 ^ (1 << b), 1, 120 + b);
      case_status("near misses of the id");
      case_change(BID, 100, 1, 112);
      case_release("near misses of the id, full buffer", 1);

      case_begin("near misses of the id, side and level");
      case_change(BID, 70, 1, 74);
      case_change(BID, 100, 1, 113);
      case_change(BID, 228, 1, 130);
      case_change(ASK, 100, 1, 131);
      case_change(BID, 100, 0, 132);
      case_change(BID, 100, 3, 133);
      case_change(BID, 100, 5, 134);
      if (depth > 9)
        case_change(BID, 100, 9, 135);
      case_change(BID, 100, 1, 114);
      case_release("near misses of the id, side and level", 1);

      case_begin("match only with the output register");
      case_change(BID, 44, 2, 60);
      case_change(BID, 44, 2, 61);
      case_change(BID, 44, 2, 62);
      case_release("match only with the output register", 1);

      // enable, both ways in one stall
      case_begin("enable switched in a stall, from 1");
      case_change(BID, 70, 1, 75);
      case_change(BID, 30, 3, 140);
      set_conflation(0, 0);
      case_change(BID, 30, 3, 141);
      set_conflation(1, 0);
      case_change(BID, 30, 3, 142);
      set_conflation(0, 0);
      case_change(BID, 30, 3, 143);
      case_release("enable switched in a stall, from 1", 1);

      case_begin("enable switched in a stall, from 0");
      case_change(BID, 70, 1, 76);
      case_change(BID, 30, 3, 144);
      set_conflation(1, 0);
      case_change(BID, 30, 3, 145);
      case_release("enable switched in a stall, from 0", 1);

      case_begin("enable at 0");
      set_conflation(0, 0);
      case_change(BID, 70, 1, 77);
      case_change(BID, 30, 3, 146);
      case_change(BID, 30, 3, 147);
      case_release("enable at 0", 0);
      set_conflation(1);
      quiesce("conflation of outright changes");
    endtask

    // Change of bid level 2 of an instrument, accepted offset cycles before
    // a one-cycle release. Its message reaches the stage at edge 4.
    task pulse_change(int instrument, bit [31:0] quantity, int offset);
      longint accepted;
      effect_t effect;
      pulse_offset = offset;
      pulse_armed = 1;
      send(OP_CHANGE, BID, instrument, shadow.book_price[instrument][BID][2], quantity);
      drain_updates();
      accepted = ready_pulse_cycle - offset;
      core_wait(30);
      effect = model.effects.pop_front();
      for (longint c = accepted + 1; c <= accepted + 12; c++) begin
        if (c == accepted + 4)
          stage.send(effect.message);
        stage.cycle(c == accepted + offset, model.control);
      end
      stage.settle(model.control);
    endtask

    // The arriving change meets the oldest entry in each cycle around the
    // one in which that entry moves into the output register (case 3).
    task conflation_same_edge();
      for (int offset = 1; offset <= 7; offset++) begin
        string label;
        if (offset < 4)
          label = $sformatf("change arriving %0d cycle%s after a release of one cycle", 4 - offset,
                            (offset == 3) ? "" : "s");
        else if (offset == 4)
          label = "change arriving at the edge of a release of one cycle";
        else
          label = $sformatf("change arriving %0d cycle%s before a release of one cycle", offset - 4,
                            (offset == 5) ? "" : "s");
        case_begin(label);
        case_change(BID, 44, 2, 80 + offset);
        case_change(BID, 45, 2, 90 + offset);
        pulse_change(45, 100 + offset, offset);
        case_release(label, (offset > 4) ? 1 : 0);
      end

      // A newer entry is replaced at the edge at which the oldest moves out.
      case_begin("replacement at the edge at which the oldest entry moves");
      case_change(BID, 44, 2, 88);
      case_change(BID, 30, 2, 160);
      case_change(BID, 45, 2, 98);
      pulse_change(45, 108, 4);
      case_status("replacement at the edge at which the oldest entry moves");
      case_release("replacement at the edge at which the oldest entry moves", 1);
      quiesce("conflation at the release edge");
    endtask

    // Implied sets and clears, and changes of their legs
    task conflation_implied();
      case_begin("implied set of a spread whose id is an instrument's");
      case_change(BID, 70, 1, 78);
      case_change(BID, 12, 0, 6);
      case_define(12, 41, 40);
      case_change(BID, 12, 0, 7);
      case_status("implied set of a spread whose id is an instrument's");
      case_release("implied set of a spread whose id is an instrument's", 2);

      case_begin("implied set, clear and set");
      case_change(BID, 70, 1, 79);
      case_change(BID, 12, 0, 8);
      case_send(OP_DELETE, BID, 12, 100, 0);
      case_send(OP_ADD, BID, 12, 100, 9);
      case_release("implied set, clear and set", 2);

      case_begin("implied candidate with an insert of its leg behind");
      case_change(BID, 70, 1, 80);
      case_change(BID, 12, 0, 10);
      case_send(OP_ADD, BID, 12, 98, 3);
      case_change(BID, 12, 0, 11);
      case_release("implied candidate with an insert of its leg behind", 1);
      send(OP_DELETE, BID, 12, 98, 0);

      case_begin("change behind an implied set and an outright change (case 2)");
      case_change(BID, 70, 1, 81);
      case_change(BID, 12, 0, 12);
      case_change(BID, 70, 2, 82);
      case_change(BID, 12, 0, 13);
      case_release("change behind an implied set and an outright change (case 2)", 1);

      // Two entries of one level wait from a stall with the enable at 0, and
      // with the enable back at 1 a message may replace only the newer one.
      case_begin("only the newest matching entries");
      case_change(BID, 70, 1, 98);
      set_conflation(0, 0);
      case_change(BID, 12, 0, 19);
      case_change(BID, 12, 0, 20);
      set_conflation(1, 0);
      case_change(BID, 12, 0, 21);
      case_status("only the newest matching entries");
      case_release("only the newest matching entries", 2);

      // Entries 1 to 8 are the leg change of 12 with its set and six changes.
      // The change of 70 then waits in the outright queue, so the refreshed set
      // of spread 9 is not offered until it is the only head.
      case_begin("full buffer, outright head ahead of an implied head that replaces");
      case_change(BID, 70, 1, 83);
      case_change(BID, 12, 0, 14);
      for (int i = 61; i <= 66; i++)
        case_change(BID, i, 2, 200 + i);
      case_change(BID, 70, 2, 84);
      case_define(9, 12, 41);
      case_status("full buffer with a head in each queue");
      case_pulse();
      case_release("full buffer, outright head ahead of an implied head that replaces", 1, 0);
      write_definition(9, 1, 12, 40);

      // the head of the outright queue would be prevented (case 1)
      case_begin("full buffer, outright head that would be prevented");
      case_change(BID, 70, 1, 85);
      case_change(BID, 60, 2, 210);
      case_send(OP_ADD, BID, 60, shadow.book_price[60][BID][3] - 1, 211);
      for (int i = 62; i <= 66; i++)
        case_change(BID, i, 2, 220 + i);
      case_change(BID, 61, 2, 281);
      case_change(BID, 60, 2, 212);
      case_change(BID, 61, 2, 213);
      case_release("full buffer, outright head that would be prevented", 1);
      send(OP_DELETE, BID, 60, shadow.book_price[60][BID][3], 0);
      quiesce("conflation of implied levels");
    endtask

    // Changes that replace nothing fill the entries and the outright queue in
    // a stall of several hundred cycles. The publish room hold then stops the
    // feed, and nothing is lost. The ingress unit holds up to two more updates.
    task conflation_held();
      int books[$];
      bit [31:0] start_count;
      bit [31:0] accepted;
      int least;
      books = '{60, 61, 62, 63, 64, 65, 66, 67};
      least = (final_revision ? 8 : 1) + 8;
      case_begin("changes that replace nothing, held in a long stall");
      case_change(BID, 70, 1, 99);
      start_count = model.count_accepted;
      for (int level = 2; level <= 3; level++)
        foreach (books[k])
          send(OP_CHANGE, BID, books[k], shadow.book_price[books[k]][BID][level], 300 + 10 * level + k);
      books = '{30, 31, 44, 45};
      for (int level = 2; level <= 3; level++)
        foreach (books[k])
          send(OP_CHANGE, BID, books[k], shadow.book_price[books[k]][BID][level], 400 + 10 * level + k);
      core_wait(150);
      accepted = model.count_accepted - start_count;
      core_wait(250);
      if (model.count_accepted - start_count != accepted)
        fail($sformatf("held changes: %0d updates accepted after 150 cycles of a stall and %0d after 400",
                       accepted, model.count_accepted - start_count));
      if (accepted < least || accepted > least + 2)
        fail($sformatf("held changes: the feed stopped after %0d updates, expected %0d to %0d", accepted, least,
                       least + 2));
      $display("NOTE held changes: the feed stopped after %0d updates", accepted);
      case_feed();
      case_status("changes that replace nothing, held in a long stall", 1, 32'h0000_0001);
      case_release("changes that replace nothing, held in a long stall", 0);
      quiesce("held changes");
    endtask

    // The set of spread 9 waits in each of the eight slots in turn, behind
    // changes that replace nothing, and the refresh job of a new definition
    // replaces it. With seven changes ahead, the buffer is full.
    task conflation_implied_slots();
      int books[7];
      books = '{60, 61, 62, 63, 64, 65, 66};
      for (int slot = 0; slot < 8; slot++) begin
        string label;
        label = $sformatf("implied set in slot %0d, replaced by a refresh job", slot);
        case_begin(label);
        for (int k = 0; k < slot; k++)
          case_change(BID, books[k], 1, 500 + 10 * slot + k);
        case_change(BID, 12, 0, 30 + slot);
        case_define(9, 12, 41);
        case_status(label);
        case_release(label, 1);
        write_definition(9, 1, 12, 40);
      end
      quiesce("implied sets in every slot");
    endtask

    // Worked examples of the specification, and the findings of the review
    // and of the conflation model
    task conflation_examples();
      case_begin("third example, an insert behind a change");
      case_change(BID, 70, 1, 86);
      case_send(OP_CHANGE, BID, 20, 98, 7);
      case_send(OP_ADD, BID, 20, 99, 4);
      case_send(OP_CHANGE, BID, 20, 99, 6);
      case_send(OP_CHANGE, BID, 20, 99, 8);
      case_release("third example, an insert behind a change", 1);

      case_begin("first example, a spread and its leg");
      case_change(BID, 70, 1, 87);
      case_define(9, 12, 41);
      case_change(BID, 12, 0, 15);
      case_release("first example, a spread and its leg", 1);
      write_definition(9, 1, 12, 40);

      case_begin("second example, a change written in place");
      case_change(BID, 70, 1, 88);
      case_change(BID, 12, 0, 16);
      case_change(BID, 12, 0, 17);
      case_release("second example, a change written in place", 2);
      quiesce("conflation examples");

      finding_leg_run();
      finding_full_buffer();
      finding_fabric_reset();
    endtask

    // C1: a leg level changed in every other cycle of a stall keeps two entries
    task finding_leg_run();
      bit [31:0] jobs_before;
      bit [31:0] jobs_after;
      bit [127:0] last_change;
      bit [127:0] prime;
      longint start;
      read_register(SPREAD_JOBS, jobs_before);
      case_begin("C1 leg level changed in every other cycle of a stall");
      case_change(BID, 70, 1, 89);
      prime = stage.output_message;
      start = cycle;
      for (int n = 0; n < 30; n++)
        send(OP_CHANGE, BID, 12, 100, 300 + n, 1);
      while ((update_queue.size() > 0 || upd_valid) && cycle - start < 400)
        @(negedge core_clk);
      if (final_revision && (update_queue.size() > 0 || upd_valid))
        fail("C1: the feed stopped while one leg level changed through a stall");
      core_wait(60);
      last_change = model.expected[model.expected.size() - 1].message;
      if (final_revision)
        case_status("C1", 0);
      ready_forced = 0;
      wait_idle();
      stop_capture();
      model.record_effects = 0;
      model.effects.delete();
      read_register(SPREAD_JOBS, jobs_after);
      if (final_revision) begin
        bit [31:0] conflated;
        if (publish_log.size() != 3 || publish_log[0].data != prime || publish_log[1].data != last_change ||
            publish_log[2].data[127:126] != 1 || publish_log[2].data[118:111] != 9 ||
            publish_log[2].data[95:64] != last_change[95:64])
          fail($sformatf("C1: %0d messages left, expected the first, the last change %s and the last set of spread 9",
                         publish_log.size(), describe_message(last_change)));
        read_register(CONFLATED_MESSAGES, conflated);
        if (conflated - conflated_last < 29 || conflated - conflated_last - 29 + 1 > jobs_after - jobs_before)
          fail($sformatf("C1: CONFLATED_MESSAGES rose by %0d with 29 changes removed and %0d jobs",
                         conflated - conflated_last, jobs_after - jobs_before));
        conflated_last = conflated;
      end
      $display("NOTE C1: %0d messages left, %0d jobs", publish_log.size(), jobs_after - jobs_before);
      quiesce("C1");
    endtask

    // C2: changes to the levels of eight waiting entries keep the feed going
    task finding_full_buffer();
      longint start;
      case_begin("C2 changes to the levels of eight waiting entries");
      case_change(BID, 70, 1, 90);
      start = cycle;
      for (int round = 0; round < 6; round++)
        for (int i = 1; i <= 8; i++)
          send(OP_CHANGE, BID, i, shadow.book_price[i][BID][0], 100 * round + i);
      while ((update_queue.size() > 0 || upd_valid) && cycle - start < 400)
        @(negedge core_clk);
      if (final_revision && (update_queue.size() > 0 || upd_valid))
        fail("C2: the feed stopped with eight entries waiting that each later change replaces");
      case_step(20);
      case_release("C2 changes to the levels of eight waiting entries", 40);
      quiesce("C2");
    endtask

    // C4: a fabric reset during a CONTROL write leaves the old or the new
    // value. Each write inverts both bits, so a mix of the two values fails.
    task finding_fabric_reset();
      int kept;
      kept = 0;
      $display("CASE C4 fabric reset during a CONTROL write");
      for (int offset = 0; offset < 8; offset++) begin
        bit [31:0] value;
        bit [31:0] previous;
        bit [31:0] written;
        ahb_list batch;
        previous = model.control_word();
        written = {30'd0, ~model.control};
        ahb_stretch = 0.13 + 0.29 * offset;
        batch = new();
        batch.add(CONTROL, 1, written);
        fork
          ahb_run(batch);
          begin
            @(negedge ahb_hclk);
            repeat (offset) @(posedge ahb_hclk);
            ahb_reset_with_access("C4");
          end
        join
        read_register(CONTROL, value);
        model.write_control(written);
        if (value != previous && value != model.control_word())
          fail($sformatf("C4: CONTROL reads %h after a fabric reset during a write of %h, expected %h or %h", value,
                         written, previous, model.control_word()));
        if (final_revision && value == previous)
          kept++;
        model.write_control(value);
        conflation_enabled = model.control[0];
        model.conflation = model.control[0];
        model.implied_only = 0;
        conflation_used = 1;
      end
      $display("NOTE C4: %0d of 8 writes cut by a fabric reset left CONTROL as it was", kept);
      set_control(2'b01);
      quiesce("C4");
    endtask

    // Implied-only conflation (CONTROL bits 0 and 1 both 1). Outright changes
    // are appended and never counted, implied levels are still replaced. The
    // base revision takes the same writes, reads CONTROL as 0 and replaces
    // nothing.
    task conflation_implied_only();
      set_control(2'b11);
      expect_register(CONTROL, model.control_word(), "CONTROL with implied-only conflation");

      case_begin("implied only, changes of one level and a fabric reset");
      case_change(BID, 70, 1, 600);
      case_change(BID, 30, 3, 601);
      case_change(BID, 30, 3, 602);
      case_change(BID, 30, 3, 603);
      case_status("implied only, changes of one level");
      ahb_reset_with_access("implied only, changes of one level");
      expect_register(CONTROL, model.control_word(), "CONTROL after a fabric reset with implied-only conflation");
      case_change(BID, 30, 3, 604);
      case_status("implied only, changes of one level after a fabric reset");
      case_release("implied only, changes of one level and a fabric reset", 0);

      // Only the implied set of spread 9 is replaced, and the change of
      // instrument 12 waits twice.
      case_begin("implied only, a leg and its spread");
      case_change(BID, 70, 1, 605);
      case_change(BID, 12, 0, 606);
      case_change(BID, 12, 0, 607);
      case_status("implied only, a leg and its spread");
      case_release("implied only, a leg and its spread", 1);

      // Spread 12 over 41 and 40 has the id of instrument 12, so its bid level
      // 0 and that of the instrument wait side by side. Each implied set is
      // replaced by the next one of its spread, and no change is replaced.
      case_begin("implied only, outright and implied levels of one id");
      case_change(BID, 70, 1, 608);
      case_change(BID, 12, 0, 609);
      case_change(BID, 41, 0, 610);
      case_change(BID, 12, 0, 611);
      case_change(BID, 41, 0, 612);
      case_status("implied only, outright and implied levels of one id");
      case_release("implied only, outright and implied levels of one id", 2);

      // The buffer is full when the refresh job of spread 9 comes, and its set
      // replaces the waiting one. The later change of 61 would replace an
      // entry with bit 1 clear, but here it is not offered and waits in the
      // outright queue until pub_ready rises.
      case_begin("implied only, full buffer");
      case_change(BID, 70, 1, 613);
      case_change(BID, 12, 0, 614);
      for (int i = 61; i <= 66; i++)
        case_change(BID, i, 2, 620 + i);
      case_define(9, 12, 41);
      case_change(BID, 61, 2, 700);
      case_status("implied only, full buffer");
      case_release("implied only, full buffer", 1);
      write_definition(9, 1, 12, 40);

      // A write of bit 1 decides for the messages that arrive after it. The
      // change that arrives with bit 1 clear again replaces the newest entry
      // of its level, which arrived while bit 1 was set.
      case_begin("bit 1 written in a stall");
      set_control(2'b01, 0);
      case_change(BID, 70, 1, 615);
      case_change(BID, 30, 3, 616);
      set_control(2'b11, 0);
      case_status("bit 1 written in a stall");
      case_change(BID, 30, 3, 617);
      set_control(2'b01, 0);
      case_change(BID, 30, 3, 618);
      set_control(2'b11, 0);
      case_change(BID, 30, 3, 619);
      case_status("bit 1 written in a stall, three times");
      case_release("bit 1 written in a stall", 1);

      // Bit 1 alone replaces nothing, and bit 0 set later starts implied-only
      // conflation.
      case_begin("bit 1 with bit 0 clear");
      set_control(2'b10, 0);
      expect_register(CONTROL, model.control_word(), "CONTROL with bit 1 alone");
      case_change(BID, 70, 1, 620);
      case_change(BID, 30, 3, 621);
      case_change(BID, 30, 3, 622);
      case_change(BID, 12, 0, 623);
      case_change(BID, 12, 0, 624);
      set_control(2'b11, 0);
      case_change(BID, 12, 0, 625);
      case_status("bit 1 with bit 0 clear");
      case_release("bit 1 with bit 0 clear", 1);

      set_control(2'b01);
      quiesce("implied-only conflation");
    endtask

    // Fabric reset with entries waiting, which leaves the buffer and the enable
    task conflation_fabric_reset();
      case_begin("fabric reset with entries waiting");
      case_change(BID, 70, 1, 95);
      case_change(BID, 30, 2, 157);
      case_change(BID, 31, 2, 158);
      ahb_reset_with_access("fabric reset with entries waiting");
      expect_register(CONTROL, model.control_word(), "CONTROL after a fabric reset with entries waiting");
      case_change(BID, 30, 2, 159);
      case_status("fabric reset with entries waiting");
      case_release("fabric reset with entries waiting", 1);
    endtask

    // Core reset with entries waiting, then an access in its first cycle
    task conflation_core_reset();
      case_begin("core reset with entries waiting");
      case_change(BID, 70, 1, 91);
      case_change(BID, 30, 2, 150);
      case_change(BID, 31, 2, 151);
      case_change(BID, 30, 2, 152);
      case_change(BID, 12, 0, 18);
      case_status("core reset with entries waiting");
      set_control(2'b11, 0);
      expect_register(CONTROL, model.control_word(), "CONTROL after a write of bit 1 with entries waiting");
      case_status("core reset with entries waiting and bit 1 set");
      core_reset_assert();
      core_reset_hold(0.23);
      core_reset_release();
      ready_forced = 0;
      stop_capture();
      first_access_after_core_reset();
      wait_core_ready();
      read_depth();
      expect_register(CONTROL, model.control_word(), "CONTROL after a core reset with entries waiting");
      expect_register(STATUS, 32'h0000_0007, "STATUS after a core reset with entries waiting");
      if (final_revision)
        expect_register(CONFLATED_MESSAGES, 32'h0, "CONFLATED_MESSAGES after a core reset");
      if (publish_log.size() != 0)
        fail($sformatf("%0d messages left across the core reset", publish_log.size()));

      // the buffer again after the reset, first with the enable still at 0
      build_book(30, BID, base_price(30, BID), 2, 4, 40);
      build_book(70, BID, base_price(70, BID), 2, 3, 70);
      drain_updates();
      quiesce("after the core reset with entries waiting");
      case_begin("stall after the core reset, enable at 0");
      case_change(BID, 70, 1, 94);
      case_change(BID, 30, 2, 155);
      case_change(BID, 30, 2, 156);
      case_status("stall after the core reset, enable at 0");
      case_release("stall after the core reset, enable at 0", 0);
      set_conflation(1);
      case_begin("stall after the core reset");
      case_change(BID, 70, 1, 92);
      case_change(BID, 30, 2, 153);
      case_change(BID, 70, 0, 93);
      case_change(BID, 30, 2, 154);
      case_release("stall after the core reset", 1);
      quiesce("conflation end");
    endtask

    task test_conflation();
      power_on();
      set_conflation(1);
      conflation_setup();
      conflation_outright();
      conflation_same_edge();
      conflation_implied();
      conflation_held();
      conflation_implied_slots();
      conflation_examples();
      conflation_implied_only();
      conflation_fabric_reset();
      conflation_core_reset();
    endtask

    // Random traffic under long and short stalls of pub_ready
    task stall_phase(string label, int pool[$], bit on, int percent, int longest, int count, bit toggle);
      bit [31:0] start_count;
      if (conflation_enabled != on)
        set_conflation(on);
      start_count = conflated_last;
      stall_length_most = 0;
      stall_percent = percent;
      stall_longest = longest;
      fork
        traffic(pool, count, 3, 15, 2);
        if (toggle) begin
          for (int n = 0; n < 6; n++) begin
            core_wait(rng.range(80, 260));
            set_conflation(!conflation_enabled, 0);
          end
        end
      join
      stall_percent = 0;
      quiesce(label);
      $display("NOTE %s: CONFLATED_MESSAGES rose by %0d, longest stall %0d cycles", label,
               conflated_last - start_count, stall_length_most);
      if (longest >= 200 && stall_length_most < 100)
        fail($sformatf("%s: the longest stall was %0d cycles", label, stall_length_most));
      // With bit 1 set the waiting outright messages fill the buffer and keep
      // most implied ones in their queue, so no replacement is required then.
      if (final_revision && on && !model.control[1] && !toggle && longest > 20 && conflated_last == start_count)
        fail($sformatf("%s: nothing was removed under long stalls with the enable at 1", label));
    endtask

    function bit contains(int list[$], int value);
      foreach (list[k])
        if (list[k] == value)
          return 1;
      return 0;
    endfunction

    task test_stalls();
      int pool[$];
      int spreads[$];
      int legs_a[$];
      int legs_b[$];
      int edge_ids[5];

      power_on();
      edge_ids[0] = 0;
      edge_ids[1] = 1;
      edge_ids[2] = 127;
      edge_ids[3] = 128;
      edge_ids[4] = 255;
      negative_prices = 1;
      sequence_step_max = 3;
      next_sequence = 32'hFFFF_F000 + 32'(seed) * 32'h100;
      foreach (edge_ids[k]) begin
        pool.push_back(edge_ids[k]);
        spreads.push_back(edge_ids[k]);
      end
      while (pool.size() < 8) begin
        int candidate;
        candidate = rng.below(256);
        if (!contains(pool, candidate))
          pool.push_back(candidate);
      end
      while (spreads.size() < 12) begin
        int candidate;
        candidate = rng.below(256);
        if (!contains(spreads, candidate))
          spreads.push_back(candidate);
      end
      foreach (spreads[k]) begin
        int leg_a;
        int leg_b;
        leg_a = pool[rng.below(pool.size())];
        leg_b = pool[rng.below(pool.size())];
        if (leg_b == leg_a)
          leg_b = pool[(k + 3) % pool.size()];
        if (leg_b == leg_a)
          leg_b = pool[(k + 5) % pool.size()];
        legs_a.push_back(leg_a);
        legs_b.push_back(leg_b);
      end
      set_conflation(1);
      stall_percent = 10;
      stall_longest = 30;
      fork
        define_spreads(spreads, legs_a, legs_b);
        traffic(pool, 300, 3, 20, 2);
      join
      stall_percent = 0;
      quiesce("stalls tables");

      if (implied_only_phase) begin
        set_control(2'b11);
        stall_phase("long stalls with implied-only conflation", pool, 1, 3, 90, 450, 0);
        set_control(2'b01);
      end else begin
        stall_phase("long stalls with the enable at 1", pool, 1, 3, 90, 450, 0);
      end
      stall_phase("long stalls with the enable at 0", pool, 0, 3, 90, 350, 0);
      stall_phase("short stalls with the enable at 1", pool, 1, 45, 2, 450, 0);
      stall_phase("long stalls with the enable switched", pool, 1, 4, 60, 450, 1);
      stall_phase("stalls of hundreds of cycles with the enable at 1", pool, 1, 2, 400, 250, 0);
      stall_phase("queues full with the enable at 1", pool, 1, 55, 40, 350, 0);
    endtask

  endclass

  mbp_bench bench = new();

  // Clocks
  real core_high;
  real core_low;
  real ahb_half;

  initial begin
    int period_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.847;
    trace = $test$plusargs("trace");
    void'($value$plusargs("inject=%s", inject));
    if (!$value$plusargs("conflation=%s", conflation_plan))
      conflation_plan = "phases";
    implied_only_phase = $test$plusargs("implied_only");
    period_ps = int'(core_period * 1000.0);
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    ahb_half = ahb_period / 2.0;
    fork
      forever begin
        #(core_low);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
      end
      begin
        #(ahb_offset);
        forever begin
          ahb_hclk = 1'b1;
          #(ahb_half);
          ahb_hclk = 1'b0;
          #(ahb_half + ahb_stretch);
          ahb_stretch = 0.0;
        end
      end
    join_none
  end

  always @(posedge ahb_hclk)
    ahb_cycle = ahb_cycle + 1;

  // Core-side monitor
  always @(posedge core_clk) begin
    bit pub_taken;
    cycle = cycle + 1;
    upd_taken = (upd_valid === 1'b1) && (upd_ready === 1'b1);
    pub_taken = (pub_valid === 1'b1) && (pub_ready === 1'b1);

    if (core_blind) begin
      // through the core synchronizer
      if (core_rst_n === 1'b0 && cycle - core_reset_start > 4) begin
        core_reset_effective = 1'b1;
        if (upd_ready !== 1'b0)
          bench.fail($sformatf("upd_ready is %b while the core is in reset", upd_ready));
        if (pub_valid !== 1'b0)
          bench.fail($sformatf("pub_valid is %b while the core is in reset", pub_valid));
      end
    end else begin
      if (core_reset_effective) begin
        if ($isunknown(upd_ready) || $isunknown(pub_valid))
          bench.fail($sformatf("control output unknown after reset: upd_ready %b pub_valid %b", upd_ready, pub_valid));
        if (pub_valid === 1'b1 && $isunknown(pub_data))
          bench.fail($sformatf("pub_data unknown while pub_valid: %h", pub_data));
      end

      // stalled message must hold
      if (last_pub_valid && !last_pub_ready) begin
        if (pub_valid !== 1'b1)
          bench.fail($sformatf("pub_valid dropped before pub_ready: %s withdrawn", describe_message(last_pub_data)));
        else if (pub_data !== last_pub_data)
          bench.fail($sformatf("pub_data changed while stalled: expected %s, got %s",
                         describe_message(last_pub_data), describe_message(pub_data)));
      end

      if (upd_taken)
        bench.take_update(upd_data);
      if (pub_taken)
        bench.take_message(pub_data);
    end

    last_pub_valid = (pub_valid === 1'b1) && !core_blind;
    last_pub_ready = (pub_ready === 1'b1);
    last_pub_data = pub_data;
  end

  // Core-side drivers
  always @(negedge core_clk) begin
    if (upd_valid && upd_taken) begin
      upd_valid = 1'b0;
      upd_taken = 1'b0;
    end
    if (!upd_valid && update_queue.size() > 0) begin
      if (update_queue[0].gap > 0) begin
        update_queue[0].gap = update_queue[0].gap - 1;
      end else begin
        upd_data = update_queue[0].data;
        upd_valid = 1'b1;
        void'(update_queue.pop_front());
      end
    end
    if (!upd_valid)
      upd_data = {stall_rng.next(), stall_rng.next()};

    if (!ready_forced && pub_ready === 1'b0) begin
      stall_length++;
      if (stall_length > stall_length_most)
        stall_length_most = stall_length;
    end else begin
      stall_length = 0;
    end
    if (ready_forced) begin
      pub_ready = ready_value || (cycle + 1 == ready_pulse_cycle);
    end else if (stall_remaining > 0) begin
      pub_ready = 1'b0;
      stall_remaining--;
    end else if (stall_percent > 0 && stall_rng.chance(stall_percent)) begin
      pub_ready = 1'b0;
      stall_remaining = stall_rng.range(1, stall_longest) - 1;
    end else begin
      pub_ready = 1'b1;
    end
  end

  always @(posedge ahb_hclk) begin
    if (ahb_hresetn === 1'b0) begin
      ahb_reset_edges++;
      if (ahb_reset_edges >= 2) begin
        ahb_reset_effective = 1'b1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          bench.fail($sformatf("HREADYOUT %b HRESP %b during the fabric reset", ahb_hreadyout, ahb_hresp));
      end
      ahb_last_first_error = 1'b0;
    end else begin
      ahb_reset_edges = 0;
      if (ahb_reset_effective) begin
        if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
          bench.fail($sformatf("AHB-Lite response unknown after reset: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
        if (ahb_last_first_error && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
          bench.fail("ERROR response without its second cycle");
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1 && !ahb_last_first_error)
          bench.fail("ERROR response without its first cycle");
      end
      ahb_last_first_error = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1);
    end
  end

  // Trace on request
  always @(posedge ahb_hclk)
    if (trace)
      $display("[%0.3f ns] ahb %0d: hresetn %b sel %b addr %h trans %0d write %b size %0d wdata %h | readyout %b resp %b rdata %h",
               $realtime, ahb_cycle, ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);

  always @(posedge core_clk)
    if (trace && ((upd_valid === 1'b1 && upd_ready === 1'b1) || (pub_valid === 1'b1 && pub_ready === 1'b1)))
      $display("[%0.3f ns] core %0d: %s%s", $realtime, cycle,
               (upd_valid === 1'b1 && upd_ready === 1'b1) ? {"accept ", describe_update(upd_data), " "} : "",
               (pub_valid === 1'b1 && pub_ready === 1'b1) ? {"publish ", describe_message(pub_data)} : "");

  // Watchdog
  always @(posedge core_clk)
    if (cycle > watchdog_limit)
      bench.fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cycle));

  // Run
  initial begin
    for (int i = 0; i < 4; i++) begin
      staged[i] = 0;
      staged_known[i] = 0;
    end
    for (int s = 0; s < SPREADS; s++)
      implied_seen[s] = 0;
    rng = new(64'(seed) * 64'd1000003 + 64'd17);
    stall_rng = new(64'(seed) * 64'd7919 + 64'd5);
    model = new(8);
    model.final_build = BUILD_FINAL;
    shadow = new(8);
    bench.ahb_drive_idle();

    case (test_name)
      "workload": begin
        watchdog_limit = 120000;
        bench.test_workload();
      end
      "random": begin
        watchdog_limit = 80000;
        bench.test_random();
      end
      "hazards": begin
        watchdog_limit = 60000;
        bench.test_hazards();
      end
      "books": begin
        watchdog_limit = 40000;
        bench.test_books();
      end
      "tables": begin
        watchdog_limit = 60000;
        bench.test_tables();
      end
      "resets": begin
        watchdog_limit = 100000;
        bench.test_resets();
      end
      "review": begin
        watchdog_limit = 80000;
        bench.test_review();
      end
      "edges": begin
        watchdog_limit = 40000;
        bench.test_edges();
      end
      "conflation": begin
        watchdog_limit = 60000;
        bench.test_conflation();
      end
      "stalls": begin
        watchdog_limit = 80000;
        bench.test_stalls();
      end
      default:
        bench.fail($sformatf("unknown test %s", test_name));
    endcase

    $display("NOTE %s ran %0d core cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
