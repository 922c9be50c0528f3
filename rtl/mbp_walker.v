// Dependency walker: turns leg changes and definition writes into spread jobs.
// A pending set holds the instruments whose legs changed and a refresh set the spreads whose
// definitions were written. The walker serves the two in turn, reading an instrument's
// dependency word and then one definition every two cycles, and lets a job enter S1 only when
// the phase counter is 0 and the implied queue has room for every job in flight. While it has
// no other work it reads the dependency word of every update at I1 ahead of time and keeps it
// if that update raises a leg change at L3. Up to two such words wait in update order, the
// older one in the walk registers, so that an update without a leg change never delays the
// next one's word.
module mbp_walker (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          clear_active,
    input  wire [7:0]    clear_addr,

    input  wire          i1_valid,
    input  wire [7:0]    i1_instr,
    input  wire          mirror_req,
    input  wire [7:0]    mirror_instr,
    input  wire [4:0]    imp_free,

    input  wire          tbl_req,
    input  wire          tbl_sel,
    input  wire          tbl_write,
    input  wire [7:0]    tbl_addr,
    input  wire [127:0]  tbl_wdata,
    output reg           tbl_done,
    output reg  [127:0]  tbl_rdata,

    output reg           job_s1_valid,
    output reg  [7:0]    job_s1_spread,
    output reg  [7:0]    job_s1_leg_a,
    output reg  [7:0]    job_s1_leg_b,
    output reg           job_s1_live,

    output wire          cnt_spread_job,
    output wire          walker_idle
);

    genvar set_index;
    genvar group;
    genvar bit_index;

    // Lowest set bit of a 16-bit vector, with a found flag in bit 4
    function [4:0] lowest_16;
        input [15:0] vector;
        reg   [3:0]  nibble_any;
        reg   [7:0]  nibble_low;
        reg   [1:0]  nibble;
        integer      n;
        begin
            for (n = 0; n < 4; n = n + 1) begin
                nibble_any[n] = |vector[4 * n +: 4];
                nibble_low[2 * n +: 2] = vector[4 * n] ? 2'd0 :
                                         vector[4 * n + 1] ? 2'd1 :
                                         vector[4 * n + 2] ? 2'd2 : 2'd3;
            end
            nibble = nibble_any[0] ? 2'd0 :
                     nibble_any[1] ? 2'd1 :
                     nibble_any[2] ? 2'd2 : 2'd3;
            lowest_16 = {|nibble_any, nibble, nibble_low[2 * nibble +: 2]};
        end
    endfunction

    // Phase counter
    reg           phase;

    always @(posedge clk) begin
        if (rst) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // Walker state, declared ahead of the sets
    reg  [3:0]    walk_left;
    reg  [2:0]    walk_owner;
    reg  [119:0]  walk_ids;
    reg  [3:0]    next_left;
    reg  [2:0]    next_owner;
    reg  [119:0]  next_ids;
    reg           dependency_fetch;
    reg           dependency_fetch_speculative;
    reg           definition_fetch;
    reg           definition_fetch_refresh;
    reg           definition_fetch_speculative;
    reg  [7:0]    definition_fetch_spread;
    reg           hold_valid;
    reg  [7:0]    hold_spread;
    reg  [7:0]    hold_leg_a;
    reg  [7:0]    hold_leg_b;
    reg           hold_live;
    reg  [2:0]    speculative_stage;
    reg  [23:0]   speculative_instr;
    reg           turn_refresh;
    reg           tbl_busy;
    reg           tbl_wait;
    reg           tbl_access;

    wire          walk_valid;
    wire          walk_speculative;
    wire          next_valid;
    wire          speculative_active;
    wire          confirm;

    // Early words
    // Each early read is tracked by the stage of its update, bit 2 being L3. The owner bits
    // of a held word follow the same stages.
    assign walk_valid = walk_left != 4'd0;
    assign walk_speculative = |walk_owner;
    assign next_valid = |next_owner;
    assign speculative_active = |speculative_stage;
    assign confirm = speculative_stage[2] & mirror_req & (mirror_instr == speculative_instr[23:16]);

    // Set events
    // The leg change that confirms a speculative word does not set the pending bit, because
    // the jobs of that word all read the mirrors after it.
    wire          tbl_go;
    wire          table_dependency_write;
    wire          table_definition_write;
    wire          mirror_event;

    assign table_dependency_write = tbl_go & tbl_write & ~tbl_sel;
    assign table_definition_write = tbl_go & tbl_write & tbl_sel;
    assign mirror_event = mirror_req & ~confirm;

    // Pending and refresh sets
    // Each set keeps a search result of the previous cycle and the events of that cycle.
    // Services take place only in phase 0 cycles, so no bit is cleared and the pointer does
    // not move in the cycle searched, and the candidate over both is exact for the set as
    // it stands at the start of the service cycle.
    wire [1:0]    serve;
    wire [1:0]    candidate_valid;
    wire [15:0]   candidate_index;
    wire [1:0]    set_nonempty;

    generate
        for (set_index = 0; set_index < 2; set_index = set_index + 1) begin : gen_set
            reg  [255:0]  bits;
            reg  [7:0]    pointer;
            reg  [15:0]   group_above;
            reg  [15:0]   group_equal;
            reg  [15:0]   bit_above;
            reg           found_valid;
            reg  [7:0]    found_index;
            reg           event_0_valid;
            reg  [7:0]    event_0_index;
            reg           event_1_valid;
            reg  [7:0]    event_1_index;

            wire          set_0;
            wire [7:0]    set_0_index;
            wire          set_1;
            wire [7:0]    set_1_index;
            wire [255:0]  set_vector;
            wire [255:0]  clear_vector;
            wire [255:0]  above;
            wire [79:0]   group_low;
            wire [79:0]   group_above_low;
            wire [15:0]   group_any;
            wire [15:0]   group_above_any;
            wire [4:0]    first_group;
            wire [4:0]    first_above_group;
            wire [7:0]    first_index;
            wire [7:0]    first_above_index;
            wire [7:0]    key_found;
            wire [7:0]    key_0;
            wire [7:0]    key_1;
            wire          use_found;
            wire          use_0;
            wire [7:0]    candidate;

            // Events: pending takes the leg changes and dependency writes, refresh the
            // definition writes
            if (set_index == 0) begin : gen_pending_events
                assign set_0 = mirror_event;
                assign set_0_index = mirror_instr;
                assign set_1 = table_dependency_write;
                assign set_1_index = tbl_addr;
            end else begin : gen_refresh_events
                assign set_0 = table_definition_write;
                assign set_0_index = tbl_addr;
                assign set_1 = 1'b0;
                assign set_1_index = 8'd0;
            end

            for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : gen_bit
                assign set_vector[bit_index] = (set_0 & (set_0_index == bit_index)) |
                                               (set_1 & (set_1_index == bit_index));
                assign clear_vector[bit_index] = serve[set_index] & (candidate == bit_index);
                assign above[bit_index] = bits[bit_index] &
                                          (group_above[bit_index / 16] |
                                           (group_equal[bit_index / 16] & bit_above[bit_index % 16]));
            end

            // Circular search after the pointer
            for (group = 0; group < 16; group = group + 1) begin : gen_group
                wire [4:0] low;
                wire [4:0] above_low;

                assign low = lowest_16(bits[16 * group +: 16]);
                assign above_low = lowest_16(above[16 * group +: 16]);
                assign group_any[group] = low[4];
                assign group_low[5 * group +: 5] = low;
                assign group_above_any[group] = above_low[4];
                assign group_above_low[5 * group +: 5] = above_low;
            end

            assign first_group = lowest_16(group_any);
            assign first_above_group = lowest_16(group_above_any);
            assign first_index = {first_group[3:0], group_low[5 * first_group[3:0] +: 4]};
            assign first_above_index = {first_above_group[3:0], group_above_low[5 * first_above_group[3:0] +: 4]};

            // Candidate: the nearest after the pointer of the search result and the events
            assign key_found = found_index + ~pointer;
            assign key_0 = event_0_index + ~pointer;
            assign key_1 = event_1_index + ~pointer;
            assign use_found = found_valid & (~event_0_valid | (key_found <= key_0)) &
                               (~event_1_valid | (key_found <= key_1));
            assign use_0 = event_0_valid & ~use_found & (~event_1_valid | (key_0 <= key_1));
            assign candidate = use_found ? found_index : (use_0 ? event_0_index : event_1_index);

            assign candidate_valid[set_index] = found_valid | event_0_valid | event_1_valid;
            assign candidate_index[8 * set_index +: 8] = candidate;
            assign set_nonempty[set_index] = |bits;

            always @(posedge clk) begin
                if (rst) begin
                    bits <= 256'd0;
                    pointer <= 8'hff;
                    group_above <= 16'd0;
                    group_equal <= 16'h8000;
                    bit_above <= 16'd0;
                    found_valid <= 1'b0;
                    found_index <= 8'd0;
                    event_0_valid <= 1'b0;
                    event_0_index <= 8'd0;
                    event_1_valid <= 1'b0;
                    event_1_index <= 8'd0;
                end else begin
                    bits <= (bits & ~clear_vector) | set_vector;
                    if (serve[set_index]) begin
                        pointer <= candidate;
                        group_above <= 16'hfffe << candidate[7:4];
                        group_equal <= 16'h0001 << candidate[7:4];
                        bit_above <= 16'hfffe << candidate[3:0];
                    end
                    found_valid <= first_group[4];
                    found_index <= first_above_group[4] ? first_above_index : first_index;
                    event_0_valid <= set_0;
                    event_0_index <= set_0_index;
                    event_1_valid <= set_1;
                    event_1_index <= set_1_index;
                end
            end
        end
    endgenerate

    // Definition read slots
    // Definition reads and normal dependency reads take phase 0 cycles, so their data comes
    // in phase 1, in time for a job to enter S1 in the next phase 0 cycle.
    wire          walk_ok;
    wire          walk_read;
    wire          refresh_read;
    wire          pending_read;
    wire          speculative_read;
    wire          slot;
    wire          walk_done;
    wire          defer;
    wire          idle;
    wire          block_definition;
    wire          block_dependency;

    assign block_definition = tbl_wait & tbl_sel;
    assign block_dependency = tbl_wait & ~tbl_sel;

    // An early word whose update reaches L3 without a leg change is dropped, and the next
    // word takes its place in the same cycle. When the owner of the walk raises its leg change
    // with definitions still to read, the walk becomes real and the younger words are dropped,
    // so their leg changes go to the pending set.
    wire          drop_walk;
    wire          keep_walk;
    wire          use_next;
    wire [119:0]  source_ids;
    wire [3:0]    source_left;
    wire [2:0]    source_owner;

    assign drop_walk = walk_valid & walk_owner[2] & ~confirm;
    assign keep_walk = walk_valid & walk_owner[2] & confirm;
    assign use_next = next_valid & (~walk_valid | drop_walk);
    assign source_ids = use_next ? next_ids : walk_ids;
    assign source_left = use_next ? next_left : (drop_walk ? 4'd0 : walk_left);
    assign source_owner = use_next ? next_owner : walk_owner;

    assign slot = ~phase & ~hold_valid & ~block_definition;
    assign walk_ok = source_left != 4'd0;
    assign walk_read = slot & walk_ok;
    assign refresh_read = slot & ~walk_ok & ~speculative_active & candidate_valid[1];

    assign walk_done = ~walk_valid | (walk_read & (walk_left == 4'd1));
    assign defer = candidate_valid[1] & turn_refresh & ~refresh_read;
    assign pending_read = ~phase & ~block_dependency & ~dependency_fetch & ~speculative_active & walk_done & ~defer &
                          candidate_valid[0];

    assign serve = {refresh_read, pending_read};

    // Speculative dependency read
    // Early words and their definition reads are no work here, so an update at I1 finds the
    // walker idle behind updates that raise no leg change.
    assign idle = ~(walk_valid & ~walk_speculative) & ~(dependency_fetch & ~dependency_fetch_speculative) &
                  ~(definition_fetch & ~definition_fetch_speculative) & ~hold_valid &
                  ~candidate_valid[0] & ~candidate_valid[1];
    assign speculative_read = i1_valid & idle & ~block_dependency;

    // Table port
    // The walker's own read has the port, and the table access then takes it in the next
    // cycle, where the walker holds off.
    wire          tbl_new;
    wire          walker_definition;
    wire          walker_dependency;
    wire          tbl_clash;

    assign tbl_new = tbl_req & ~tbl_busy;
    assign walker_definition = walk_read | refresh_read;
    assign walker_dependency = pending_read | speculative_read;
    assign tbl_clash = tbl_sel ? walker_definition : walker_dependency;
    assign tbl_go = tbl_wait | (tbl_new & ~tbl_clash);

    // Tables
    wire [127:0]  dependency_rdata;
    wire [31:0]   definition_rdata;
    wire [7:0]    dependency_addr;
    wire [7:0]    definition_addr;

    assign dependency_addr = speculative_read ? i1_instr : (pending_read ? candidate_index[7:0] : tbl_addr);
    assign definition_addr = walk_read ? source_ids[7:0] : (refresh_read ? candidate_index[15:8] : tbl_addr);

    mbp_sram_256x128 u_dep_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .ce           (walker_dependency | (tbl_go & ~tbl_sel)),
        .we           (table_dependency_write),
        .addr         (dependency_addr),
        .wdata        (tbl_wdata),
        .rdata        (dependency_rdata)
    );

    mbp_sram_256x32 u_def_table (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .ce           (walker_definition | (tbl_go & tbl_sel)),
        .we           (table_definition_write),
        .addr         (definition_addr),
        .wdata        (tbl_wdata[31:0]),
        .rdata        (definition_rdata)
    );

    // Table access handshake
    always @(posedge clk) begin
        if (rst) begin
            tbl_busy <= 1'b0;
            tbl_wait <= 1'b0;
            tbl_access <= 1'b0;
            tbl_done <= 1'b0;
        end else begin
            tbl_busy <= (tbl_busy & ~tbl_done) | tbl_new;
            tbl_wait <= tbl_new & tbl_clash;
            tbl_access <= tbl_go;
            tbl_done <= tbl_access;
        end
    end

    wire          tbl_read_clk;

    mbp_clock_gate u_tbl_read_gate (
        .clk         (clk),
        .enable      ((tbl_access & ~tbl_write) | rst),
        .test_enable (scan_en),
        .gated_clk   (tbl_read_clk)
    );

    always @(posedge tbl_read_clk) begin
        if (rst) begin
            tbl_rdata <= 128'd0;
        end else begin
            tbl_rdata <= tbl_sel ? {96'd0, definition_rdata} : dependency_rdata;
        end
    end

    // Dependency word
    wire          walk_load;
    wire          early_word;
    wire          early_load;
    wire          next_load;
    wire [3:0]    after_left;
    wire [119:0]  after_ids;
    wire          walk_ids_clk;
    wire          next_ids_clk;

    assign walk_load = dependency_fetch & ~dependency_fetch_speculative;
    assign early_word = speculative_stage[0] & ~keep_walk & (dependency_rdata[123:120] != 4'd0);
    assign after_left = source_left - {3'd0, walk_read};
    assign after_ids = walk_read ? {8'd0, source_ids[119:8]} : source_ids;
    assign early_load = early_word & (after_left == 4'd0);
    assign next_load = early_word & ~early_load;

    mbp_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_load | early_load | use_next | walk_read | rst),
        .test_enable (scan_en),
        .gated_clk   (walk_ids_clk)
    );

    always @(posedge walk_ids_clk) begin
        if (rst) begin
            walk_ids <= 120'd0;
        end else if (walk_load | early_load) begin
            walk_ids <= dependency_rdata[119:0];
        end else begin
            walk_ids <= after_ids;
        end
    end

    mbp_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load | rst),
        .test_enable (scan_en),
        .gated_clk   (next_ids_clk)
    );

    always @(posedge next_ids_clk) begin
        if (rst) begin
            next_ids <= 120'd0;
        end else begin
            next_ids <= dependency_rdata[119:0];
        end
    end

    // Walk sequencing
    always @(posedge clk) begin
        if (rst) begin
            walk_left <= 4'd0;
            walk_owner <= 3'd0;
            next_left <= 4'd0;
            next_owner <= 3'd0;
            dependency_fetch <= 1'b0;
            dependency_fetch_speculative <= 1'b0;
            definition_fetch <= 1'b0;
            definition_fetch_refresh <= 1'b0;
            definition_fetch_speculative <= 1'b0;
            definition_fetch_spread <= 8'd0;
            speculative_stage <= 3'd0;
            speculative_instr <= 24'd0;
            turn_refresh <= 1'b0;
        end else begin
            if (walk_load) begin
                walk_left <= dependency_rdata[123:120];
                walk_owner <= 3'd0;
            end else if (early_load) begin
                walk_left <= dependency_rdata[123:120];
                walk_owner <= 3'b010;
            end else begin
                walk_left <= after_left;
                walk_owner <= {source_owner[1:0], 1'b0};
            end

            if (next_load) begin
                next_left <= dependency_rdata[123:120];
                next_owner <= 3'b010;
            end else if (use_next | keep_walk) begin
                next_owner <= 3'd0;
            end else begin
                next_owner <= {next_owner[1:0], 1'b0};
            end

            dependency_fetch <= pending_read | speculative_read;
            dependency_fetch_speculative <= speculative_read;

            definition_fetch <= walk_read | refresh_read;
            definition_fetch_refresh <= refresh_read;
            definition_fetch_speculative <= walk_read & (|source_owner[1:0]);
            definition_fetch_spread <= definition_addr;

            speculative_stage <= {speculative_stage[1:0] & {2{~keep_walk}}, speculative_read & ~keep_walk};
            speculative_instr <= {speculative_instr[15:0], i1_instr};

            if (refresh_read) begin
                turn_refresh <= 1'b0;
            end
            if (pending_read) begin
                turn_refresh <= 1'b1;
            end
        end
    end

    // Job issue
    // Jobs load into S1 in phase 1 cycles only. The room test counts every job in S1 to S5,
    // each of which can still push four messages.
    reg  [3:0]    job_stage;
    wire [2:0]    jobs_in_flight;
    wire [5:0]    room_needed;
    wire          room;
    wire          definition_job;
    wire          issue_hold;
    wire          issue_definition;
    wire          hold_load;

    assign jobs_in_flight = {2'd0, job_s1_valid} + {2'd0, job_stage[0]} + {2'd0, job_stage[1]} +
                            {2'd0, job_stage[2]} + {2'd0, job_stage[3]};
    assign room_needed = {1'b0, jobs_in_flight, 2'b00} + 6'd4;
    assign room = {1'b0, imp_free} >= room_needed;

    assign definition_job = definition_fetch & (definition_fetch_refresh | definition_rdata[31]) & (~definition_fetch_speculative | confirm);
    assign issue_hold = hold_valid & phase & room;
    assign issue_definition = definition_job & room;
    assign hold_load = definition_job & ~room;

    always @(posedge clk) begin
        if (rst) begin
            job_s1_valid <= 1'b0;
            job_s1_spread <= 8'd0;
            job_s1_leg_a <= 8'd0;
            job_s1_leg_b <= 8'd0;
            job_s1_live <= 1'b0;
            job_stage <= 4'd0;
        end else begin
            job_s1_valid <= issue_hold | issue_definition;
            if (issue_hold) begin
                job_s1_spread <= hold_spread;
                job_s1_leg_a <= hold_leg_a;
                job_s1_leg_b <= hold_leg_b;
                job_s1_live <= hold_live;
            end else if (issue_definition) begin
                job_s1_spread <= definition_fetch_spread;
                job_s1_leg_a <= definition_rdata[7:0];
                job_s1_leg_b <= definition_rdata[15:8];
                job_s1_live <= definition_rdata[31];
            end
            job_stage <= {job_stage[2:0], job_s1_valid};
        end
    end

    // Held job
    // A definition read only starts while the hold is empty, so a held job and arriving
    // definition data never meet.
    always @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
            hold_spread <= 8'd0;
            hold_leg_a <= 8'd0;
            hold_leg_b <= 8'd0;
            hold_live <= 1'b0;
        end else begin
            if (hold_load) begin
                hold_valid <= 1'b1;
                hold_spread <= definition_fetch_spread;
                hold_leg_a <= definition_rdata[7:0];
                hold_leg_b <= definition_rdata[15:8];
                hold_live <= definition_rdata[31];
            end else if (issue_hold) begin
                hold_valid <= 1'b0;
            end
        end
    end

    assign cnt_spread_job = job_s1_valid;

    assign walker_idle = ~set_nonempty[0] & ~set_nonempty[1] & ~walk_valid & ~dependency_fetch & ~definition_fetch &
                         ~hold_valid & ~speculative_active & ~job_s1_valid & ~(|job_stage);

endmodule
