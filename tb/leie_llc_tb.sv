// ============================================================================
// leie_llc_tb.sv - self-checking top-level testbench of Leie-LLC
// ============================================================================

module leie_llc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import leie_pkg::*;
  import leie_tb_pkg::*;
  import leie_ref_model_pkg::*;
  import leie_cluster_port_pkg::*;
  import leie_mesh_model_pkg::*;

  // ==========================================================================
  // Clock, reset, straps and scan
  // ==========================================================================
  real          period_ns;
  logic         clk;
  logic         rst_n;
  logic [4:0]   strap_cluster_id;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // ==========================================================================
  // Cluster ports
  // ==========================================================================
  logic         req_valid [4];
  logic         req_ready [4];
  logic [39:0]  req_addr [4];
  logic [1:0]   req_op [4];
  logic [63:0]  req_wdata [4];
  logic [7:0]   req_be [4];
  logic [5:0]   req_tag [4];
  logic         rsp_valid [4];
  logic         rsp_ready [4];
  logic [255:0] rsp_data [4];
  logic [5:0]   rsp_tag [4];
  logic         rsp_last [4];
  logic [1:0]   rsp_status [4];

  // ==========================================================================
  // Mesh link
  // ==========================================================================
  logic         mesh_out_valid;
  logic [287:0] mesh_out_flit;
  logic [2:0]   mesh_out_credit;
  logic         mesh_in_valid;
  logic [287:0] mesh_in_flit;
  logic [2:0]   mesh_in_credit;

  leie_llc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .strap_cluster_id (strap_cluster_id),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cl0_req_valid    (req_valid[0]),
    .cl0_req_ready    (req_ready[0]),
    .cl0_req_addr     (req_addr[0]),
    .cl0_req_op       (req_op[0]),
    .cl0_req_wdata    (req_wdata[0]),
    .cl0_req_be       (req_be[0]),
    .cl0_req_tag      (req_tag[0]),
    .cl0_rsp_valid    (rsp_valid[0]),
    .cl0_rsp_ready    (rsp_ready[0]),
    .cl0_rsp_data     (rsp_data[0]),
    .cl0_rsp_tag      (rsp_tag[0]),
    .cl0_rsp_last     (rsp_last[0]),
    .cl0_rsp_status   (rsp_status[0]),
    .cl1_req_valid    (req_valid[1]),
    .cl1_req_ready    (req_ready[1]),
    .cl1_req_addr     (req_addr[1]),
    .cl1_req_op       (req_op[1]),
    .cl1_req_wdata    (req_wdata[1]),
    .cl1_req_be       (req_be[1]),
    .cl1_req_tag      (req_tag[1]),
    .cl1_rsp_valid    (rsp_valid[1]),
    .cl1_rsp_ready    (rsp_ready[1]),
    .cl1_rsp_data     (rsp_data[1]),
    .cl1_rsp_tag      (rsp_tag[1]),
    .cl1_rsp_last     (rsp_last[1]),
    .cl1_rsp_status   (rsp_status[1]),
    .cl2_req_valid    (req_valid[2]),
    .cl2_req_ready    (req_ready[2]),
    .cl2_req_addr     (req_addr[2]),
    .cl2_req_op       (req_op[2]),
    .cl2_req_wdata    (req_wdata[2]),
    .cl2_req_be       (req_be[2]),
    .cl2_req_tag      (req_tag[2]),
    .cl2_rsp_valid    (rsp_valid[2]),
    .cl2_rsp_ready    (rsp_ready[2]),
    .cl2_rsp_data     (rsp_data[2]),
    .cl2_rsp_tag      (rsp_tag[2]),
    .cl2_rsp_last     (rsp_last[2]),
    .cl2_rsp_status   (rsp_status[2]),
    .cl3_req_valid    (req_valid[3]),
    .cl3_req_ready    (req_ready[3]),
    .cl3_req_addr     (req_addr[3]),
    .cl3_req_op       (req_op[3]),
    .cl3_req_wdata    (req_wdata[3]),
    .cl3_req_be       (req_be[3]),
    .cl3_req_tag      (req_tag[3]),
    .cl3_rsp_valid    (rsp_valid[3]),
    .cl3_rsp_ready    (rsp_ready[3]),
    .cl3_rsp_data     (rsp_data[3]),
    .cl3_rsp_tag      (rsp_tag[3]),
    .cl3_rsp_last     (rsp_last[3]),
    .cl3_rsp_status   (rsp_status[3]),
    .mesh_out_valid   (mesh_out_valid),
    .mesh_out_flit    (mesh_out_flit),
    .mesh_out_credit  (mesh_out_credit),
    .mesh_in_valid    (mesh_in_valid),
    .mesh_in_flit     (mesh_in_flit),
    .mesh_in_credit   (mesh_in_credit)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  leie_ref_model    model;
  leie_cluster_port port [4];
  leie_mesh_model   mesh;
  bit               started;
  bit               stopping;
  longint           stop_at;
  longint           cycle_limit;
  string            test_name;
  string            tests [$];
  int               seed;
  logic [4:0]       our;

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ==========================================================================
  // One cycle of the bench
  // ==========================================================================
  // Every output is sampled before any input is chosen, in a fixed order,
  // so that a handshake and a reset in one cycle are seen alike by all.
  // The cycle count moves on at the clock edge, so the test steps, which
  // run at the falling edge, always see the cycle that is in progress.
  always @(posedge clk) begin
    if (started) begin
      for (int p = 0; p < 4; p++) begin
        port[p].sample(req_ready[p], rsp_valid[p], rsp_data[p], rsp_tag[p], rsp_last[p], rsp_status[p]);
      end
      mesh.sample(mesh_out_valid, mesh_out_flit, mesh_in_credit);
      mesh.step();

      if (model.in_reset(model.now + 1) && !model.in_reset(model.now)) begin
        mesh.begin_reset();
        for (int p = 0; p < 4; p++) begin
          port[p].begin_reset();
        end
      end

      for (int p = 0; p < 4; p++) begin
        port[p].drive();
        req_valid[p] <= port[p].req_valid;
        req_addr[p]  <= port[p].req_addr;
        req_op[p]    <= port[p].req_op;
        req_wdata[p] <= port[p].req_wdata;
        req_be[p]    <= port[p].req_be;
        req_tag[p]   <= port[p].req_tag;
        rsp_ready[p] <= port[p].rsp_ready;
      end
      mesh.drive();
      mesh_in_valid   <= mesh.in_valid;
      mesh_in_flit    <= mesh.in_flit;
      mesh_out_credit <= mesh.out_credit;
      rst_n           <= !model.in_reset(model.now + 1);

      watchdog();
      model.now++;
    end
  end

  function automatic bit all_idle();
    for (int p = 0; p < 4; p++) begin
      if (!port[p].idle()) begin
        return 1'b0;
      end
    end
    return mesh.idle();
  endfunction

  function automatic string busy_text();
    string text;
    text = "";
    for (int p = 0; p < 4; p++) begin
      text = {text, $sformatf("port %0d queued %0d outstanding %0d; ", p, port[p].queue.size(), port[p].outstanding)};
    end
    return {text, $sformatf("mesh waiting %0d network %0d; ", mesh.waiting.size(), mesh.network.size()),
            model.busy_reason()};
  endfunction

  function automatic void watchdog();
    if (!stopping && !all_idle() && (model.now - model.last_progress > QUIET_LIMIT)) begin
      model.fail($sformatf("watchdog: nothing moved for %0d cycles (%s)", QUIET_LIMIT, busy_text()));
    end
    if (!stopping && (model.now > cycle_limit)) begin
      model.fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
    end
    if (!stopping && (model.errors > 0)) begin
      stopping = 1'b1;
      stop_at  = model.now + 40;
    end
    if (stopping && (model.now >= stop_at)) begin
      $display("FIGURE cycles %0d", model.now);
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_for(string what, int limit);
    longint start;
    start = model.now;
    while (!all_idle()) begin
      if (model.now - start > limit) begin
        model.fail($sformatf("%s: not done after %0d cycles (%s)", what, limit, busy_text()));
        tick(100);
        return;
      end
      tick();
    end
  endtask

  // idle with all credits back
  task automatic settle(string what, int limit = 20000);
    longint start;
    int     quiet;
    wait_for(what, limit);
    start = model.now;
    quiet = 0;
    while (quiet < 16) begin
      quiet = (all_idle() && mesh.credits_home()) ? quiet + 1 : 0;
      if (model.now - start > 200) begin
        if (!all_idle()) begin
          wait_for(what, limit);
          start = model.now;
        end else begin
          model.fail($sformatf("%s: block holds credits %0d %0d %0d of %0d %0d %0d after going idle", what,
                               mesh.credit_in[0], mesh.credit_in[1], mesh.credit_in[2], mesh.credit_learned[0],
                               mesh.credit_learned[1], mesh.credit_learned[2]));
          return;
        end
      end
      tick();
    end
  endtask

  task automatic wait_ports(string what, int limit = 20000);
    longint start;
    bit     busy;
    start = model.now;
    do begin
      busy = 1'b0;
      for (int p = 0; p < 4; p++) begin
        busy |= !port[p].idle();
      end
      if (busy && (model.now - start > limit)) begin
        model.fail($sformatf("%s: ports not done after %0d cycles (%s)", what, limit, busy_text()));
        return;
      end
      if (busy) begin
        tick();
      end
    end while (busy);
  endtask

  function automatic request_t make_request(logic [39:0] addr, logic [1:0] op, logic [63:0] wdata, logic [7:0] be,
                                            int delay = 0);
    request_t r;
    r.addr       = addr;
    r.op         = op;
    r.wdata      = wdata;
    r.be         = be;
    r.delay      = delay;
    r.probe      = 1'b0;
    r.not_before = 0;
    return r;
  endfunction

  task automatic read(int p, logic [39:0] addr, logic [1:0] op = OP_READ);
    port[p].push(make_request(addr, op, random_word(), 8'($urandom)));
  endtask

  task automatic write(int p, logic [39:0] addr, logic [63:0] wdata, logic [7:0] be = 8'hff);
    port[p].push(make_request(addr, OP_WRITE, wdata, be));
  endtask

  task automatic read_wait(int p, logic [39:0] addr);
    read(p, addr);
    wait_ports("read");
  endtask

  task automatic write_wait(int p, logic [39:0] addr, logic [63:0] wdata, logic [7:0] be = 8'hff);
    write(p, addr, wdata, be);
    wait_ports("write");
  endtask

  // two ports, fixed gap
  task automatic pair(int first, request_t a, int second, request_t b, int gap);
    longint at;
    at           = model.now + 4;
    a.not_before = at;
    b.not_before = at + gap;
    port[first].push(a);
    port[second].push(b);
    wait_ports("pair");
  endtask

  task automatic reset_block(int length, int delay = 1);
    model.schedule_reset(model.now + 1 + delay, length);
    while (model.now < model.reset_until) begin
      tick();
    end
  endtask

  task automatic configure(logic [1:0] rotation, logic [3:0] ways, bit replication, bit flush,
                           logic [4:0] source = 5'd1);
    model.send_config({flush, replication, ways, rotation}, (source == our) ? source + 5'd1 : source);
    wait_for("configuration", CONFIG_LIMIT + 4000);
  endtask

  // ports open, settings known
  task automatic start_block();
    while (model.age(model.now) < INIT_LIMIT) begin
      tick();
    end
    configure(2'd0, 4'd0, 1'b1, 1'b0);
    settle("start");
  endtask

  function automatic logic [39:0] home_line(int upper, int set, int select, int word = 0);
    return make_address(upper, int'(our), set, select, word);
  endfunction

  function automatic logic [39:0] replica_line(int home, int upper, int set, int select, int word = 0);
    return make_address(upper, home, set, select, word);
  endfunction

  // other clusters by index
  function automatic int other(int index);
    int cluster;
    cluster = index % (CLUSTERS - 1);
    return (cluster >= int'(our)) ? cluster + 1 : cluster;
  endfunction

  // ==========================================================================
  // Random port traffic
  // ==========================================================================
  function automatic request_t random_request(int p, int home_percent);
    logic [39:0] addr;
    longint      line;
    int          word;
    int          choice;
    request_t    r;
    if ((model.replica_pool.size() == 0) || ($urandom_range(99) < 32'(home_percent))) begin
      addr = model.home_pool[$urandom_range(model.home_pool.size() - 1)];
    end else begin
      addr = model.replica_pool[$urandom_range(model.replica_pool.size() - 1)];
    end
    line   = line_key(addr);
    choice = int'($urandom_range(99));
    word   = -1;
    if (choice < 35) begin
      for (int i = 0; i < 8; i++) begin
        if (model.owner_of((line << 3) + i) == p) begin
          word = i;
        end
      end
    end
    addr[5:0] = 6'($urandom);
    if (word >= 0) begin
      addr[5:3] = 3'(word);
      addr[2:0] = 3'b0;
      r = make_request(addr, OP_WRITE, random_word(), mesh.random_be());
    end else if (choice < 50) begin
      r = make_request(addr, OP_FETCH, random_word(), '0);
    end else if (choice < 52) begin
      r = make_request(addr, 2'd3, random_word(), '0);
    end else begin
      r = make_request(addr, OP_READ, random_word(), '0);
    end
    r.delay = random_range(0, 3);
    return r;
  endfunction

  task automatic port_traffic(int cycles, int rate, int home_percent = 60);
    repeat (cycles) begin
      for (int p = 0; p < 4; p++) begin
        if ((port[p].queue.size() < 3) && ($urandom_range(99) < 32'(rate))) begin
          port[p].push(random_request(p, home_percent));
        end
      end
      tick();
    end
  endtask

  task automatic set_ready(int percent);
    for (int p = 0; p < 4; p++) begin
      port[p].ready_percent = percent;
    end
  endtask

  // read back the pools
  task automatic sweep();
    foreach (model.home_pool[i]) begin
      read(int'($urandom_range(3)), model.home_pool[i]);
    end
    foreach (model.replica_pool[i]) begin
      read(int'($urandom_range(3)), model.replica_pool[i]);
    end
    settle("sweep");
  endtask

  // ==========================================================================
  // Workload: sustained hits, hit latency, then mixed traffic
  // ==========================================================================
  task automatic test_workload();
    logic [39:0] line;
    longint      bytes;
    longint      window;
    int          worst;
    int          count;
    request_t    r;
    start_block();

    // warm-up, one slice per port
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 16; s++) begin
        read(p, home_line(1, s, p));
      end
      for (int s = 0; s < 2; s++) begin
        read(p, replica_line(other(our + 3 + s), 2, 40 + s, p));
      end
    end
    settle("warm-up");
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 16; s++) begin
        model.resident[line_key(home_line(1, s, p))] = 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        model.resident[line_key(replica_line(other(our + 3 + s), 2, 40 + s, p))] = 1'b1;
      end
    end

    // sustained reads, one slice per port
    set_ready(100);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 700; i++) begin
        r = make_request(home_line(1, i % 16, p, i % 8), (i % 3 == 0) ? OP_FETCH : OP_READ, '0, '0);
        port[p].push(r);
      end
    end
    window = 1000;
    for (int p = 0; p < 4; p++) begin
      port[p].window_from = model.now + 200;
      port[p].window_to   = model.now + 200 + window;
    end
    settle("sustained reads");
    bytes = 0;
    for (int p = 0; p < 4; p++) begin
      bytes += port[p].window_bytes;
    end
    $display("FIGURE peak_gbps %0.1f", real'(bytes) / real'(window));

    // uncontended hits, both phases
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        for (int phase = 0; phase < 2; phase++) begin
          line = (round == 0) ? home_line(1, 3 + phase, p, phase) : replica_line(other(our + 3 + phase), 2, 40 + phase, p);
          r            = make_request(line, OP_READ, '0, '0);
          r.probe      = 1'b1;
          r.not_before = model.now + 4 + ((model.now + 4 + phase) % 2);
          port[p].push(r);
          wait_ports("hit probe");
          tick(12);
        end
      end
    end
    worst = 0;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      worst = (port[p].worst_probe > worst) ? port[p].worst_probe : worst;
      count += port[p].probes;
      if (!port[p].probe_phase[0] || !port[p].probe_phase[1]) begin
        model.fail($sformatf("port %0d: hit probes did not cover both cycle phases", p));
      end
    end
    if (count != 16) begin
      model.fail($sformatf("%0d hit probes measured, 16 issued", count));
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    model.resident.delete();

    // mixed traffic, conflicting sets
    model.home_pool.delete();
    model.replica_pool.delete();
    for (int i = 0; i < 24; i++) begin
      model.home_pool.push_back(home_line(8 + i, 20 + (i % 3), i % 4));
    end
    for (int i = 0; i < 6; i++) begin
      model.home_pool.push_back(home_line(40 + i, 20, 0));
    end
    for (int i = 0; i < 20; i++) begin
      model.replica_pool.push_back(replica_line(other(our + 1 + (i % 3)), 9 + i, 20 + (i % 2), i % 4));
    end
    set_ready(70);
    for (int p = 0; p < 4; p++) begin
      port[p].gap_max = 2;
    end
    mesh.cluster_rate    = 60;
    mesh.home_write_rate = 25;
    mesh.home_probe_rate = 4;
    mesh.traffic_on      = 1'b1;
    port_traffic(3000, 60);
    mesh.traffic_on = 1'b0;
    settle("mixed traffic");
    set_ready(100);
    sweep();
  endtask

  // ==========================================================================
  // Second random run: few sets, many evictions, slow and reordering mesh
  // ==========================================================================
  task automatic test_random();
    start_block();
    for (int i = 0; i < 20; i++) begin
      model.home_pool.push_back(home_line(3 + i, 7 + (i % 2), (i / 2) % 4));
    end
    for (int i = 0; i < 12; i++) begin
      model.replica_pool.push_back(replica_line(other(our + 5 + (i % 4)), 3 + i, 7 + (i % 2), i % 4));
    end
    set_ready(60);
    mesh.reorder_percent       = 90;
    mesh.delay_max             = 40;
    model.memory_delay_max     = 60;
    model.home_delay_max       = 60;
    model.ack_delay_max        = 60;
    mesh.cluster_rate          = 120;
    mesh.cluster_write_percent = 40;
    mesh.home_write_rate       = 40;
    mesh.home_probe_rate       = 10;
    mesh.traffic_on            = 1'b1;
    port_traffic(2500, 50, 55);
    mesh.cluster_low  = 0;
    mesh.cluster_high = 3;
    port_traffic(1500, 70, 70);
    mesh.traffic_on = 1'b0;
    settle("random traffic");
    sweep();
  endtask

  // ==========================================================================
  // R2 and the SRAM models: merged writes from two ports, writes replace
  // ==========================================================================
  task automatic test_write_merge();
    logic [39:0] line;
    logic [63:0] value;
    int          second;
    start_block();
    for (int s = 0; s < 4; s++) begin
      for (int kind = 0; kind < 2; kind++) begin
        line = (kind == 0) ? home_line(5, 10 + s, s) : replica_line(other(our + 7), 5, 10 + s, s);
        read_wait(s, line);
        write_wait(s, line, random_word());
        for (int gap = 0; gap < 4; gap++) begin
          second = (s + 1 + gap) % 4;

          // same word, bytes 0-3 and 4-7
          pair(s, make_request(line, OP_WRITE, random_word(), 8'h0f), second,
               make_request(line, OP_WRITE, random_word(), 8'hf0), gap);
          read(s, line);
          read(second, line);
          read((second + 1) % 4, line);
          wait_ports("same word");

          // same macro, bytes 0-7 and 8-15
          pair(s, make_request({line[39:6], 6'd0}, OP_WRITE, random_word(), 8'h3c), second,
               make_request({line[39:6], 6'd8}, OP_WRITE, random_word(), 8'hff), gap);
          read(second, line);
          read(s, line);
          wait_ports("same macro");

          // other macro, bytes 0-7 and 16-23, then a read straight after
          pair(s, make_request({line[39:6], 6'd0}, OP_WRITE, random_word(), 8'hff), second,
               make_request({line[39:6], 6'd16}, OP_WRITE, random_word(), 8'hc3), gap);
          read(s, line);
          wait_ports("other macro");

          // one port, back to back, then a read in the next cycle
          write(s, {line[39:6], 6'd40}, random_word(), 8'h01);
          write(s, {line[39:6], 6'd40}, random_word(), 8'h80);
          write(s, {line[39:6], 6'd48}, random_word(), 8'hff);
          read(s, line);
          wait_ports("one port");
        end
      end
    end

    // writes replace whole words
    line = home_line(6, 30, 2);
    for (int w = 0; w < 8; w++) begin
      value = (w % 2 == 0) ? 64'hffff_ffff_ffff_ffff : 64'haaaa_5555_aaaa_5555;
      write(w % 4, {line[39:6], 3'(w), 3'b0}, value);
    end
    wait_ports("ones");
    for (int w = 0; w < 8; w++) begin
      value = (w % 2 == 0) ? 64'h0 : 64'h5555_aaaa_5555_aaaa;
      write(w % 4, {line[39:6], 3'(w), 3'b0}, value);
    end
    wait_ports("zeros");
    read_wait(1, line);

    // complementary tags in one set
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 6; i++) begin
        line = home_line((i % 2 == 0) ? 21'h1f_ffff - i : i, 33, 1);
        if (round == 1) begin
          write(i % 4, line, random_word());
        end else begin
          read(i % 4, line);
        end
        wait_ports("tag rewrite");
      end
    end
    settle("write merge");
  endtask

  // ==========================================================================
  // R3: evictions of home lines with sharers, dirty eviction and re-read
  // ==========================================================================
  task automatic test_eviction();
    logic [39:0] lines [6];
    start_block();

    // Every line of the set is shared, so that every victim has sharers.
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 6; i++) begin
        lines[i] = home_line(12 + i, 17 + round, round);
        void'(model.cluster_request(other(9 + i), lines[i], 1'b0, '0, '0));
        void'(model.cluster_request(other(20 + i), lines[i], 1'b0, '0, '0));
      end
      settle("sharers");
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        for (int i = 0; i < 6; i++) begin
          read(i % 4, lines[i]);
          wait_ports("fill");
        end
        for (int i = 0; i < 6; i++) begin
          write((i + 1) % 4, lines[(i + repeat_count) % 6], random_word());
          wait_ports("write after eviction");
          void'(model.cluster_request(other(9 + i), lines[i], 1'b0, '0, '0));
        end
        settle("eviction round");
      end
    end

    // dirty eviction, then re-read
    model.memory_delay_min = 30;
    model.memory_delay_max = 120;
    mesh.delay_max         = 60;
    mesh.reorder_percent   = 100;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 6; i++) begin
        lines[i] = home_line(30 + i, 25 + round, 3 - round);
        write(i % 4, lines[i], random_word());
        wait_ports("dirty");
      end
      for (int i = 0; i < 6; i++) begin
        read((i + 2) % 4, lines[i]);
      end
      wait_ports("re-read");
      for (int i = 0; i < 6; i++) begin
        write(i % 4, lines[5 - i], random_word(), 8'h81);
        read((i + 1) % 4, lines[5 - i]);
      end
      settle("dirty eviction");
    end
    if (model.seen_kind[MSG_MEM_WRITE] == 0) begin
      model.fail("no dirty line was written back");
    end
    if (model.seen_kind[MSG_INV] == 0) begin
      model.fail("no home line with sharers was evicted");
    end
  endtask

  // ==========================================================================
  // R4 and R8: upgrades after a GetS, more upgrades than engine entries
  // ==========================================================================
  task automatic test_upgrade();
    logic [39:0] line;
    logic [39:0] shared [12];
    int          earlier;
    start_block();

    // home write, remote GetS, home write
    for (int i = 0; i < 8; i++) begin
      line = home_line(7, 3 + i, i % 4, i % 8);
      write_wait(i % 4, line, random_word());
      void'(model.cluster_request(other(9 + i), line, 1'b0, '0, '0));
      settle("GetS");
      earlier = model.seen_inv_by_line.exists(line_key(line)) ? model.seen_inv_by_line[line_key(line)] : 0;
      write_wait((i + 1) % 4, {line[39:6], 3'((i + 1) % 8), 3'b0}, random_word());
      if ((model.seen_inv_by_line.exists(line_key(line)) ? model.seen_inv_by_line[line_key(line)] : 0) != earlier + 1) begin
        model.fail($sformatf("second write to %h acknowledged without one Inv to the sharer", line));
      end
      settle("upgrade");
    end

    // GetS racing the write
    for (int i = 0; i < 8; i++) begin
      line = home_line(8, 3 + i, i % 4);
      write_wait(0, line, random_word());
      void'(model.cluster_request(other(12 + i), line, 1'b0, '0, '0));
      tick(i);
      write((i + 2) % 4, {line[39:6], 6'd8}, random_word(), 8'h0f);
      void'(model.cluster_request(other(20 + i), {line[39:6], 6'd16}, 1'b1, random_word(), 8'hf0));
      settle("racing upgrade");
    end

    // twelve lines shared by sixteen clusters
    for (int i = 0; i < 12; i++) begin
      shared[i] = home_line(9 + i, 50 + i / 4, i % 4);
      for (int c = 0; c < 16; c++) begin
        void'(model.cluster_request(other(2 + c), shared[i], 1'b0, '0, '0));
      end
    end
    settle("wide sharing");

    // miss buffers full
    model.home_stall      = 1'b1;
    model.ack_delay_min   = 60;
    model.ack_delay_max   = 300;
    for (int i = 0; i < 24; i++) begin
      read(i % 4, replica_line(other(our + 11), 60 + i, 50, i % 4));
    end
    tick(100);
    for (int i = 0; i < 12; i++) begin
      write(i % 4, shared[i], random_word());
      write((i + 1) % 4, {shared[i][39:6], 6'd8}, random_word(), 8'h3c);
      read((i + 2) % 4, shared[i]);
    end
    tick(1500);
    model.release_homes();
    settle("upgrades");
    for (int i = 0; i < 12; i++) begin
      if (model.seen_inv_by_line[line_key(shared[i])] != 16) begin
        model.fail($sformatf("line %h with 16 sharers had %0d Inv", shared[i], model.seen_inv_by_line[line_key(shared[i])]));
      end
    end
  endtask

  // ==========================================================================
  // R5: an Inv overtakes the Data of an open miss
  // ==========================================================================
  task automatic test_inv_race();
    logic [39:0] line;
    int          second;
    start_block();
    for (int i = 0; i < 12; i++) begin
      line   = replica_line(other(our + 4 + (i % 3)), 11 + i, 5 + i, i % 4, i % 8);
      second = (i % 2 == 0) ? 0 : (i % 4);

      // Data held, Inv delivered
      mesh.hold_kind[MSG_DATA] = 1'b1;
      read(0, line);
      while (!model.home_our_copy.exists(line_key(line))) begin
        tick();
      end
      void'(model.home_write(line, random_word(), 8'hff));
      if (i % 3 == 2) begin
        read(second, line);
      end
      while (model.home_busy.exists(line_key(line))) begin
        tick();
      end

      // reads after the InvAck
      read(second, line);
      read((second + 1) % 4, line);
      tick(60 + 10 * i);
      mesh.hold_kind[MSG_DATA] = 1'b0;
      settle("marked miss");
      read_wait(i % 4, line);
    end

    // Inv, line present or absent
    for (int i = 0; i < 8; i++) begin
      line = replica_line(other(our + 9), 30 + i, 40 + i, i % 4);
      read_wait(i % 4, line);
      void'(model.home_write({line[39:6], 3'(i), 3'b0}, random_word(), 8'hff));
      settle("Inv of a present line");
      read_wait((i + 1) % 4, line);
      void'(model.home_probe(replica_line(other(our + 10), 50 + i, 40 + i, i % 4)));
      settle("Inv of an absent line");
    end
  endtask

  // ==========================================================================
  // R6 and credits: resets in traffic, at minimum length, credit timing
  // ==========================================================================
  // Every channel's router buffers stay full. The block must send exactly
  // four flits per channel, the first credit having pulsed at cycle 8.
  task automatic credit_count(int base);
    int earlier [3];
    for (int v = 0; v < 3; v++) begin
      mesh.hold_channel[v] = 1'b1;
      earlier[v]            = mesh.flits_from_dut[v];
    end
    for (int i = 0; i < 6; i++) begin
      read(i % 4, replica_line(other(our + 2), base + i, 2 * i, i % 4));
      read((i + 1) % 4, home_line(base + i, 2 * i + 1, i % 4));
      void'(model.home_probe(replica_line(other(our + 3), base + i, 2 * i, i % 4)));
    end
    tick(400);
    for (int v = 0; v < 3; v++) begin
      if (mesh.flits_from_dut[v] - earlier[v] != ROUTER_DEPTH) begin
        model.fail($sformatf("channel %0d: block sent %0d flits on %0d router credits (first credit at cycle %0d)", v,
                             mesh.flits_from_dut[v] - earlier[v], ROUTER_DEPTH, CREDIT_START));
      end
      mesh.hold_channel[v] = 1'b0;
    end
    settle("credit count");
  endtask

  task automatic traffic_pools(int base);
    model.home_pool.delete();
    model.replica_pool.delete();
    for (int i = 0; i < 16; i++) begin
      model.home_pool.push_back(home_line(base + i, 12 + (i % 3), i % 4));
    end
    for (int i = 0; i < 12; i++) begin
      model.replica_pool.push_back(replica_line(other(our + 1 + (i % 2)), base + i, 12 + (i % 2), i % 4));
    end
  endtask

  // requests waiting at release
  task automatic arm_after_reset();
    for (int p = 0; p < 4; p++) begin
      read(p, model.home_pool[p]);
    end
  endtask

  task automatic test_reset();
    while (model.age(model.now) < INIT_LIMIT) begin
      tick();
    end
    credit_count(100);
    configure(2'd0, 4'd0, 1'b1, 1'b0);
    settle("start");
    traffic_pools(200);
    set_ready(80);
    mesh.cluster_rate    = 60;
    mesh.home_write_rate = 20;
    mesh.home_probe_rate = 5;

    // minimum resets in traffic
    for (int round = 0; round < 4; round++) begin
      mesh.traffic_on = 1'b1;
      port_traffic(random_range(150, 700), 70);
      arm_after_reset();
      reset_block(RESET_MINIMUM, random_range(0, 3));
      void'(model.cluster_request(other(5 + round), model.home_pool[4], 1'b0, '0, '0));
      port_traffic(600, 60);
      mesh.traffic_on = 1'b0;
      settle("traffic after reset");
    end

    // reset in init, back to back
    arm_after_reset();
    reset_block(RESET_MINIMUM);
    tick(random_range(10, 100));
    arm_after_reset();
    reset_block(RESET_MINIMUM);
    tick(3);
    reset_block(RESET_MINIMUM);
    void'(model.cluster_request(other(7), model.home_pool[5], 1'b0, '0, '0));
    settle("reset in init");
    credit_count(300);

    // Config during the reset walk
    reset_block(RESET_MINIMUM);
    tick(random_range(12, 100));
    model.send_config({2'b01, 4'd0, 2'd1}, 5'(other(9)));
    settle("config in the reset walk");
    configure(2'd0, 4'd0, 1'b1, 1'b0);

    // reset during a flush
    mesh.traffic_on = 1'b1;
    port_traffic(400, 70);
    mesh.traffic_on = 1'b0;
    settle("before flush");
    model.send_config(8'hc0, 5'd2);
    tick(random_range(20, 120));
    reset_block(RESET_MINIMUM);
    settle("reset in flush");

    // isolated reset procedure
    traffic_pools(400);
    mesh.traffic_on = 1'b1;
    port_traffic(800, 70);
    mesh.traffic_on = 1'b0;
    settle("before isolated reset");
    foreach (model.home_pool[i]) begin
      void'(model.cluster_request(other(12 + i), model.home_pool[i], 1'b0, '0, '0));
    end
    settle("sharers before flush");
    model.memory_delay_min = 20;
    model.memory_delay_max = 80;
    model.ack_delay_min    = 20;
    model.ack_delay_max    = 80;
    configure(2'd0, 4'd0, 1'b1, 1'b1);
    settle("flush");
    reset_block(RESET_MINIMUM);
    sweep();
  endtask

  // ==========================================================================
  // R7 and the rotational ID: configuration during traffic
  // ==========================================================================
  task automatic test_config();
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] lines [4];
    int          earlier;
    int          home;
    start_block();

    // X and Y share set and tag and differ only in bits 7:6.
    for (int round = 0; round < 4; round++) begin
      home = other(our + 6 + round);
      x    = replica_line(home, 70 + round, 9 + round, 1);
      y    = replica_line(home, 70 + round, 9 + round, 0);
      if (round % 2 == 1) begin
        read_wait(2, x);
      end
      mesh.hold_kind[MSG_DATA] = 1'b1;
      read(0, x);
      while (!model.home_our_copy.exists(line_key(x))) begin
        tick();
      end
      model.send_config({2'b01, 4'd0, 2'(round + 1)}, 5'(other(1)));
      tick(150);
      mesh.hold_kind[MSG_DATA] = 1'b0;
      wait_for("rotation change", CONFIG_LIMIT);
      read_wait(1, y);
      read_wait(3, x);
      read_wait(1, y);
    end
    configure(2'd0, 4'd0, 1'b1, 1'b0);

    // GetS each way. The other cluster answers only after our Data.
    home = other(our + 13);
    model.home_stall = 1'b1;
    for (int i = 0; i < 8; i++) begin
      read(i % 4, replica_line(home, 80 + i, 14, i % 4));
    end
    tick(60);
    for (int i = 0; i < 8; i++) begin
      void'(model.cluster_request(home, home_line(80 + i, 15 + (i % 2), i % 4), i % 3 == 0, random_word(), 8'hff));
    end
    model.send_config({2'b01, 4'd0, 2'd2}, 5'(other(3)));
    begin
      longint start;
      start = model.now;
      while (model.agent_message.size() > 0) begin
        if (model.now - start > 2000) begin
          model.fail("mesh requests to home lines not served while the configuration drains");
          break;
        end
        tick();
      end
    end
    model.release_homes();
    wait_for("cross GetS", CONFIG_LIMIT);
    configure(2'd0, 4'd0, 1'b1, 1'b0);
    settle("cross GetS");

    // three ways disabled
    for (int i = 0; i < 4; i++) begin
      lines[i] = home_line(90 + i, 44, 0);
      write_wait(i, lines[i], random_word());
    end
    earlier = writebacks(lines);
    configure(2'd0, 4'b1110, 1'b1, 1'b0);
    if (writebacks(lines) - earlier != 3) begin
      model.fail($sformatf("disabling three ways wrote back %0d of 4 dirty lines in a full set, expected 3",
                           writebacks(lines) - earlier));
    end
    earlier = model.seen_kind[MSG_MEM_READ];
    for (int i = 0; i < 6; i++) begin
      read_wait(i % 4, lines[i % 2]);
    end
    if (model.seen_kind[MSG_MEM_READ] - earlier < 5) begin
      model.fail($sformatf("two lines alternating in one way missed %0d times of 6",
                           model.seen_kind[MSG_MEM_READ] - earlier));
    end
    configure(2'd0, 4'd0, 1'b1, 1'b0);
    for (int i = 0; i < 4; i++) begin
      read_wait(i, lines[i]);
    end
    for (int i = 0; i < 4; i++) begin
      model.resident[line_key(lines[i])] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      read_wait(3 - i, lines[i]);
    end
    model.resident.delete();

    // replication off and on
    x = replica_line(other(our + 17), 95, 46, 2);
    read_wait(0, x);
    configure(2'd0, 4'd0, 1'b0, 1'b0);
    earlier = model.seen_kind[MSG_GETS];
    read_wait(1, x);
    read_wait(2, x);
    if (model.seen_kind[MSG_GETS] - earlier != 2) begin
      model.fail($sformatf("with replication off two reads sent %0d GetS", model.seen_kind[MSG_GETS] - earlier));
    end
    configure(2'd0, 4'd0, 1'b1, 1'b0);
    earlier = model.seen_kind[MSG_GETS];
    read_wait(1, x);
    read_wait(2, x);
    if (model.seen_kind[MSG_GETS] - earlier != 1) begin
      model.fail($sformatf("with replication on two reads sent %0d GetS", model.seen_kind[MSG_GETS] - earlier));
    end

    // ConfigAck behind a full response channel
    ack_blocked();

    // changes during traffic
    traffic_pools(500);
    set_ready(75);
    mesh.cluster_rate    = 60;
    mesh.home_write_rate = 20;
    mesh.traffic_on      = 1'b1;
    for (int round = 0; round < 3; round++) begin
      port_traffic(300, 70);
      model.send_config({1'b0, round != 1, 4'(round == 2 ? 4'b0100 : 4'b0), 2'(3 - round)}, 5'(other(4)));
      while (model.config_open) begin
        port_traffic(1, 70);
      end
    end
    mesh.traffic_on = 1'b0;
    settle("configuration in traffic");

    // flush while one slice still waits for slow acknowledgements
    configure(2'd0, 4'd0, 1'b1, 1'b1);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        x = home_line(120 + i, 50 + i, s);
        write_wait(i, x, random_word());
        void'(model.cluster_request(other(20 + i), x, 1'b0, '0, '0));
      end
      settle("shared dirty lines");
      model.ack_delay_min    = 150;
      model.ack_delay_max    = 300;
      model.memory_delay_min = 150;
      model.memory_delay_max = 300;
      configure(2'd0, 4'd0, 1'b1, 1'b1);
      model.ack_delay_min    = 2;
      model.ack_delay_max    = 20;
      model.memory_delay_min = 4;
      model.memory_delay_max = 24;
      settle("flush of one slice");
    end
    configure(2'd0, 4'd0, 1'b1, 1'b0);
    sweep();
    $display("worst Config to ConfigAck: %0d cycles", model.config_worst);
  endtask

  // Four InvAcks take every router buffer of channel 2 while the router
  // holds them, so the ConfigAck of a change that needs no walk waits with
  // the ports stopped. Requests offered then must wait for the ConfigAck.
  task automatic ack_blocked();
    longint arrived;
    longint start;
    int     sent;
    int     acks;
    mesh.hold_channel[2] = 1'b1;
    sent                 = mesh.flits_from_dut[2];
    for (int i = 0; i < ROUTER_DEPTH; i++) begin
      void'(model.home_probe(replica_line(other(our + 20), 130 + i, 20 + i, i % 4)));
    end
    start = model.now;
    while ((mesh.flits_from_dut[2] - sent < ROUTER_DEPTH) && (model.now - start < 400)) begin
      tick();
    end
    if (mesh.flits_from_dut[2] - sent != ROUTER_DEPTH) begin
      model.fail($sformatf("%0d InvAcks sent for %0d Inv", mesh.flits_from_dut[2] - sent, ROUTER_DEPTH));
    end

    arrived = model.config_arrived;
    acks    = model.config_acks;
    model.send_config({2'b01, 4'd0, 2'd0}, 5'(other(5)));
    start = model.now;
    while ((model.config_arrived == arrived) && (model.now - start < 400)) begin
      tick();
    end
    if (model.config_arrived == arrived) begin
      model.fail("Config not delivered to the block in 400 cycles");
    end
    tick(20);
    for (int p = 0; p < 4; p++) begin
      read(p, home_line(135 + p, 24 + p, p));
    end
    tick(300);
    if (model.config_acks != acks) begin
      model.fail("ConfigAck sent while the router held every response buffer");
    end
    for (int p = 0; p < 4; p++) begin
      if (!port[p].presenting || (port[p].outstanding != 0)) begin
        model.fail($sformatf("port %0d accepted a request before the ConfigAck", p));
      end
    end

    mesh.hold_channel[2] = 1'b0;
    wait_for("ConfigAck after the response channel opens", CONFIG_LIMIT);
    if (model.config_acks != acks + 1) begin
      model.fail($sformatf("%0d ConfigAck after the response channel opened", model.config_acks - acks));
    end
  endtask

  function automatic int writebacks(logic [39:0] lines [4]);
    int count;
    count = 0;
    foreach (lines[i]) begin
      if (model.seen_writeback_by_line.exists(line_key(lines[i]))) begin
        count += model.seen_writeback_by_line[line_key(lines[i])];
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // R9: poisoned words through hits, writes, GetS and writebacks
  // ==========================================================================
  task automatic test_poison();
    logic [39:0] line;
    logic [39:0] replica;
    start_block();

    // poisoned home line
    line = home_line(13, 21, 0);
    model.inject_poison(line, 0);
    read_wait(0, line);
    model.resident[line_key(line)] = 1'b1;
    read_wait(1, line);
    write_wait(2, {line[39:6], 6'd8}, random_word(), 8'h0f);
    read_wait(3, line);
    write_wait(0, {line[39:6], 6'd0}, random_word(), 8'hff);
    read_wait(1, line);
    void'(model.cluster_request(other(7), line, 1'b0, '0, '0));
    settle("GetS of a poisoned line");
    void'(model.cluster_request(other(11), {line[39:6], 6'd16}, 1'b1, random_word(), 8'h3c));
    settle("partial WriteReq to a poisoned word");
    void'(model.cluster_request(other(12), {line[39:6], 6'd24}, 1'b1, random_word(), 8'hff));
    settle("full WriteReq to a poisoned word");
    model.resident.delete();
    for (int w = 1; w < 4; w++) begin
      write(w, {line[39:6], 3'(w), 3'b0}, random_word(), 8'hff);
    end
    wait_ports("full writes");
    read_wait(2, line);

    // poisoned writebacks
    for (int round = 0; round < 2; round++) begin
      line = home_line(14 + round, 22 + round, 1 + round);
      model.inject_poison(line, 1);
      read_wait(0, line);
      write_wait(1, {line[39:6], 6'd0}, random_word(), 8'hff);
      write_wait(1, {line[39:6], 6'd32}, random_word(), 8'hff);
      for (int i = 0; i < 5; i++) begin
        write_wait(i % 4, home_line(30 + i, 22 + round, 1 + round), random_word());
      end
      if (round == 1) begin
        configure(2'd0, 4'd0, 1'b1, 1'b1);
      end
      settle("writeback of poison");
      read_wait(3, line);
      write_wait(2, {line[39:6], 6'd40}, random_word(), 8'h01);
      read_wait(0, line);
    end

    // poisoned replica line
    replica = replica_line(other(our + 15), 13, 23, 3);
    model.inject_poison(replica, 1);
    read_wait(0, replica);
    read_wait(1, replica);
    write_wait(2, {replica[39:6], 6'd40}, random_word(), 8'hf0);
    write_wait(3, {replica[39:6], 6'd48}, random_word(), 8'hff);
    read_wait(0, replica);
    settle("poisoned replica");
    if (model.seen_kind[MSG_MEM_WRITE] == 0) begin
      model.fail("no poisoned line was written back");
    end

    // back-to-back fills, one line poisoned in its upper half
    for (int s = 0; s < 4; s++) begin
      for (int order = 0; order < 2; order++) begin
        fill_pair(home_line(40 + order, 40 + s, s), home_line(42 + order, 44 + s, s), order);
      end
    end

    // full miss buffer, poison on alternate lines
    for (int s = 0; s < 4; s++) begin
      for (int round = 0; round < 2; round++) begin
        fill_group(s, round);
      end
    end
  endtask

  // Both MemData wait until both lines have missed, so that the second line
  // lands while the first one is still being installed and returned.
  task automatic fill_pair(logic [39:0] clean, logic [39:0] poisoned, int order);
    longint start;
    model.inject_poison(poisoned, 1);
    mesh.hold_kind[MSG_MEM_DATA] = 1'b1;
    read(order, clean);
    read(1 - order, poisoned);
    start = model.now;
    while (!(model.dut_open.exists(line_key(clean)) && model.dut_open.exists(line_key(poisoned))) &&
           (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (!(model.dut_open.exists(line_key(clean)) && model.dut_open.exists(line_key(poisoned)))) begin
      model.fail($sformatf("back-to-back fills: no MemRead for %h or %h", clean, poisoned));
    end
    tick(model.memory_delay_max + 4);
    mesh.hold_kind[MSG_MEM_DATA] = 1'b0;
    wait_ports("back-to-back fills");
  endtask

  // Waits until a MemRead has left for each of the lines.
  task automatic wait_misses_open(logic [39:0] lines [$], string what);
    longint start;
    bit     open;
    start = model.now;
    do begin
      tick();
      open = 1'b1;
      foreach (lines[i]) begin
        open &= model.dut_open.exists(line_key(lines[i]));
      end
    end while (!open && (model.now - start < ANSWER_LIMIT));
    if (!open) begin
      model.fail($sformatf("%s: MemRead missing for a miss", what));
    end
  endtask

  // One port opens as many home misses in slice s as it has miss buffer
  // entries, and their MemData land together. The lines are taken in order,
  // so every entry gets a poisoned line in one round and a clean line in the
  // other, and each poisoned line must come back with the error status from
  // the fill and again from the stored words.
  task automatic fill_group(int s, int round);
    logic [39:0] lines [$];
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      lines.push_back(home_line(50 + MISS_ENTRIES * round + i, 52 + i, s));
      if (i % 2 == round) begin
        model.inject_poison(lines[i], (i / 2 + round) % 2);
      end
    end

    // misses waiting for MemData
    mesh.hold_kind[MSG_MEM_DATA] = 1'b1;
    foreach (lines[i]) begin
      read(s, lines[i]);
    end
    wait_misses_open(lines, $sformatf("full miss buffer in slice %0d", s));
    tick(model.memory_delay_max + 4);
    mesh.hold_kind[MSG_MEM_DATA] = 1'b0;
    wait_ports("fills of a full miss buffer");

    // installed lines read back
    foreach (lines[i]) begin
      read((s + 1 + i) % 4, lines[i]);
    end
    settle("poisoned lines read back");
  endtask

  // ==========================================================================
  // Deadlock and channel rules
  // ==========================================================================
  task automatic test_deadlock();
    int     home;
    int     earlier;
    longint start;
    start_block();

    // cross misses, full buffers
    home = other(our + 19);
    model.home_stall = 1'b1;
    for (int i = 0; i < 40; i++) begin
      read(i % 4, replica_line(home, 100 + i, 30 + (i % 8), (i / 4) % 4));
    end
    tick(200);
    for (int i = 0; i < 16; i++) begin
      void'(model.cluster_request(home, home_line(100 + i, 31 + (i % 4), i % 4), i % 4 == 0, random_word(), 8'hff));
      void'(model.cluster_request(other(home + 1), home_line(100 + i, 31 + (i % 4), i % 4), 1'b0, '0, '0));
    end
    start = model.now;
    while (model.agent_message.size() > 0) begin
      if (model.now - start > 3000) begin
        model.fail("home lines not served while replica misses fill the miss buffer");
        break;
      end
      tick();
    end
    model.release_homes();
    settle("cross misses");

    // channel 0 held
    mesh.hold_channel[0] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      read(i % 2, replica_line(home, 150 + i, 35 + i, i % 4));
    end
    tick(100);
    earlier = model.seen_kind[MSG_MEM_READ];
    for (int i = 0; i < 6; i++) begin
      read(2 + (i % 2), home_line(150 + i, 36 + i, i % 4));
    end
    tick(400);
    if (model.seen_kind[MSG_MEM_READ] - earlier != 6) begin
      model.fail($sformatf("with channel 0 held %0d of 6 MemRead were sent", model.seen_kind[MSG_MEM_READ] - earlier));
    end
    mesh.hold_channel[0] = 1'b0;
    settle("channel 0 held");

    // channel 1 held
    mesh.hold_channel[1] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      read(i % 2, home_line(160 + i, 37 + i, i % 4));
    end
    tick(100);
    earlier = model.seen_kind[MSG_GETS];
    for (int i = 0; i < 4; i++) begin
      read(2 + (i % 2), replica_line(home, 160 + i, 38 + i, i % 4));
    end
    tick(400);
    if (model.seen_kind[MSG_GETS] - earlier != 4) begin
      model.fail($sformatf("with channel 1 held %0d of 4 GetS were sent", model.seen_kind[MSG_GETS] - earlier));
    end
    mesh.hold_channel[1] = 1'b0;
    settle("channel 1 held");

    // Channel 1 held. Two requests fill the router, the walk of a change
    // leaves two writebacks in mesh_tx for each slice, then mesh requests
    // miss in every slice in turn.
    configure(2'd0, 4'd0, 1'b1, 1'b1);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 2; i++) begin
        write(i, home_line(190 + i, 44, s), random_word());
      end
    end
    settle("two dirty lines in each slice");
    mesh.hold_channel[1] = 1'b1;
    for (int i = 0; i < 2; i++) begin
      void'(model.cluster_request(other(6 + i), home_line(195, 45, 2 * i), 1'b0, '0, '0));
    end
    tick(100);
    model.send_config({2'b01, 4'b1111, 2'd0}, 5'(other(8)));
    tick(400);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        void'(model.cluster_request(other(9 + i), home_line(200 + i, 46 + i, s), 1'b0, '0, '0));
      end
      tick(100);
    end
    mesh.hold_channel[1] = 1'b0;
    settle("writebacks behind channel 1");
    configure(2'd0, 4'd0, 1'b1, 1'b0);

    // writebacks with channel 0 held
    for (int i = 0; i < 4; i++) begin
      write(i, home_line(170 + i, 39, 1), random_word());
    end
    settle("dirty set");
    mesh.hold_channel[0] = 1'b1;
    model.home_stall     = 1'b1;
    for (int i = 0; i < 6; i++) begin
      read(i % 2, replica_line(home, 170 + i, 41, i % 4));
    end
    tick(100);
    earlier = model.seen_kind[MSG_MEM_WRITE];
    for (int i = 0; i < 4; i++) begin
      write(2 + (i % 2), home_line(180 + i, 39, 1), random_word());
    end
    tick(600);
    if (model.seen_kind[MSG_MEM_WRITE] - earlier < 3) begin
      model.fail($sformatf("with channel 0 held %0d writebacks were sent for 4 fills of a dirty set",
                           model.seen_kind[MSG_MEM_WRITE] - earlier));
    end
    mesh.hold_channel[0] = 1'b0;
    model.release_homes();
    settle("writebacks behind held requests");

    // mesh requests taken in turn with a stream of local hits
    for (int s = 0; s < 4; s++) begin
      read_wait(s, home_line(210, 60, s));
      read_wait(s, home_line(211, 61, s));
    end
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 300; i++) begin
        read(p, home_line(210, 60, p));
      end
    end
    tick(50);
    for (int s = 0; s < 4; s++) begin
      void'(model.cluster_request(other(30 + s), home_line(211, 61, s), 1'b0, '0, '0));
    end
    start = model.now;
    while (model.agent_message.size() > 0) begin
      if (model.now - start > 200) begin
        model.fail("mesh GetS not taken in turn with a stream of local hits");
        break;
      end
      tick();
    end
    settle("mesh requests in turn");

    // responses held at one port
    for (int s = 0; s < 4; s++) begin
      held_port(s);
      held_upgrades(s);
    end
  endtask

  // Port 0 stops taking responses, and reads of the hit lines from ports 0
  // and 3 fill the response path behind it.
  task automatic hold_port_0(logic [39:0] hits [6]);
    port[0].ready_percent = 0;
    for (int i = 0; i < 12; i++) begin
      read(0, hits[i % 6]);
    end
    for (int i = 0; i < 4; i++) begin
      read(3, hits[i]);
    end
    tick(100);
  endtask

  // Port 0 holds rsp_ready low until the response path of slice s is full.
  // Reads from port 3 queue behind it in the slice, and the lines of three
  // read misses land meanwhile, so their fills must wait for response space
  // as well. Every response must arrive once port 0 takes beats again.
  task automatic held_port(int s);
    logic [39:0] hits [6];
    logic [39:0] misses [$];
    for (int i = 0; i < 6; i++) begin
      hits[i] = home_line(230 + i, 50 + i, s);
      read_wait(i % 4, hits[i]);
    end
    for (int i = 0; i < 3; i++) begin
      misses.push_back(home_line(240 + i, 56 + i, s));
    end

    // misses waiting for MemData
    mesh.hold_kind[MSG_MEM_DATA] = 1'b1;
    read(1, misses[0]);
    read(2, misses[1]);
    void'(model.cluster_request(other(40 + s), misses[2], 1'b0, '0, '0));
    wait_misses_open(misses, $sformatf("held port in slice %0d", s));

    // hits pile up behind port 0, then the lines land
    hold_port_0(hits);
    mesh.hold_kind[MSG_MEM_DATA] = 1'b0;
    tick(100);
    port[0].ready_percent = 100;
    settle("responses held at a port");
  endtask

  // Port 0 again fills the response path of slice s. A local upgrade closes
  // meanwhile, so its write response and the read replayed behind it must
  // wait for response space. A remote WriteReq then upgrades another line,
  // and its WriteAck must go out while port 0 still holds its responses.
  // The last InvAck is let through in an even cycle for slices 0 and 2 and
  // in an odd one for slices 1 and 3, so the WriteAck's completion becomes
  // ready once in each phase of the slice's lookups.
  task automatic held_upgrades(int s);
    logic [39:0] hits [6];
    logic [39:0] local_line;
    logic [39:0] remote_line;
    longint      start;
    int          earlier;
    for (int i = 0; i < 6; i++) begin
      hits[i] = home_line(230 + i, 50 + i, s);
      read_wait(i % 4, hits[i]);
    end
    local_line  = home_line(250, 62, s);
    remote_line = home_line(251, 63, s);

    // one sharer on each line
    void'(model.cluster_request(other(44 + s), local_line, 1'b0, '0, '0));
    void'(model.cluster_request(other(48 + s), remote_line, 1'b0, '0, '0));
    settle("sharers of the upgraded lines");

    // local upgrade and a read behind it
    mesh.hold_kind[MSG_INV_ACK] = 1'b1;
    write(2, local_line, random_word());
    read(1, local_line);
    wait_inv_ack($sformatf("local upgrade in slice %0d", s));

    // hits pile up behind port 0
    hold_port_0(hits);

    // local upgrade closes
    mesh.hold_kind[MSG_INV_ACK] = 1'b0;
    start = model.now;
    while (inv_ack_due() && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    tick(40);
    mesh.hold_kind[MSG_INV_ACK] = 1'b1;

    // remote upgrade
    void'(model.cluster_request(other(52 + s), remote_line, 1'b1, random_word(), 8'hff));
    wait_inv_ack($sformatf("remote upgrade in slice %0d", s));

    // WriteAck with port 0 still held
    while (model.now % 2 != s % 2) begin
      tick();
    end
    earlier                     = model.seen_kind[MSG_WRITE_ACK];
    mesh.hold_kind[MSG_INV_ACK] = 1'b0;
    start                       = model.now;
    while ((model.seen_kind[MSG_WRITE_ACK] == earlier) && (model.now - start < 200)) begin
      tick();
    end
    if (model.seen_kind[MSG_WRITE_ACK] == earlier) begin
      model.fail($sformatf("slice %0d: WriteAck of a remote upgrade held back while port 0 holds its responses", s));
    end
    port[0].ready_percent = 100;
    settle("upgrades behind a held port");
  endtask

  function automatic bit inv_ack_due();
    foreach (mesh.waiting[i]) begin
      if ((mesh.waiting[i].kind == MSG_INV_ACK) && (mesh.waiting[i].cycle <= model.now)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_inv_ack(string what);
    longint start;
    start = model.now;
    while (!inv_ack_due() && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (!inv_ack_due()) begin
      model.fail($sformatf("%s: no InvAck waiting after %0d cycles", what, ANSWER_LIMIT));
    end
  endtask

  // ==========================================================================
  // Smallest router buffers: Data and MemWrite behind later beats
  // ==========================================================================
  // A Data or MemWrite leaves its slice only after the beats of its line are
  // credited back from the skid buffer. Each test keeps one of them in the
  // slice's own queue while more than 16 later beats are credited back, and
  // then returns the router's credits.

  // The router's buffers are counted from a reset of the link, so a run that
  // has already started resets the block to change them.
  task automatic router_buffers(int request, int invalidation, int response);
    mesh.router_depth = '{request, invalidation, response};
    if (model.now < model.reset_until) begin
      mesh.restart();
    end else begin
      reset_block(RESET_MINIMUM);
    end
  endtask

  task automatic test_held_data();
    logic [39:0] lines [8];
    logic [39:0] replica;
    int          requester [4];
    int          request [4];
    bit          answered [4];
    int          count;
    int          sent;
    longint      start;
    int          s;
    router_buffers(6, 6, 2);
    start_block();
    s = 2;

    // eight home lines installed
    for (int i = 0; i < 8; i++) begin
      lines[i] = home_line(260 + i, 8 + i, s);
      read(i % 4, lines[i]);
    end
    settle("eight home lines");

    // response buffers kept, four GetS hit
    mesh.hold_channel[2] = 1'b1;
    sent                 = mesh.flits_from_dut[2];
    for (int i = 0; i < 4; i++) begin
      requester[i] = other(our + 1 + i);
      void'(model.cluster_request(requester[i], lines[i], 1'b0, '0, '0));
      request[i] = model.agent_pending[line_key(lines[i]) * 32 + longint'(requester[i])];
    end
    tick(100);
    if (mesh.flits_from_dut[2] - sent != 2) begin
      model.fail($sformatf("held Data in slice %0d: %0d response flits sent on two router buffers, expected one Data",
                           s, mesh.flits_from_dut[2] - sent));
    end

    // 24 local beats
    for (int i = 0; i < 12; i++) begin
      read(i % 4, lines[4 + (i % 4)]);
    end
    wait_ports("local hits");

    // Inv queued behind the Data
    replica = replica_line(other(our + 7), 260, 20, s);
    if (!model.home_probe(replica)) begin
      model.fail($sformatf("bench: home of %h busy", replica));
    end
    tick(50);

    // response credits returned
    mesh.hold_channel[2] = 1'b0;
    answered             = '{default: 1'b0};
    start                = model.now;
    do begin
      tick();
      count = 0;
      for (int i = 0; i < 4; i++) begin
        answered[i] |= !(model.agent_message.exists(request[i]) && !model.agent_answered[request[i]]);
        count += answered[i];
      end
    end while (((count < 4) || model.home_busy.exists(line_key(replica))) && (model.now - start < ANSWER_LIMIT));
    for (int i = 0; i < 4; i++) begin
      if (!answered[i]) begin
        model.fail($sformatf("held Data in slice %0d: GetS for %h from cluster %0d not answered %0d cycles %s", s,
                             lines[i], requester[i], ANSWER_LIMIT, "after the router returned its response credits"));
      end
    end
    if (model.home_busy.exists(line_key(replica))) begin
      model.fail($sformatf("held Data in slice %0d: no InvAck for %h %0d cycles %s", s, replica, ANSWER_LIMIT,
                           "after the router returned its response credits"));
    end
    settle("held Data");
  endtask

  // The MemRead of another slice takes the router's three buffers, so the
  // three writebacks of slice s fill its mesh_tx queue and its own queue.
  task automatic test_held_memwrite();
    logic [39:0] dirty [12];
    logic [39:0] fills [$];
    logic [39:0] hits [4];
    int          sent;
    int          earlier;
    longint      start;
    int          s;
    int          neighbour;
    router_buffers(6, 3, 2);
    start_block();
    s         = 1;
    neighbour = 3;

    // three full sets of dirty lines
    for (int set = 0; set < 3; set++) begin
      for (int way = 0; way < 4; way++) begin
        dirty[4 * set + way] = home_line(280 + way, 16 + set, s);
        write(way, dirty[4 * set + way], random_word());
      end
    end
    for (int i = 0; i < 4; i++) begin
      hits[i] = home_line(290, 24 + i, s);
      read(i, hits[i]);
    end
    settle("dirty sets");

    // one miss in each set, MemData held
    mesh.hold_kind[MSG_MEM_DATA] = 1'b1;
    for (int set = 0; set < 3; set++) begin
      fills.push_back(home_line(285, 16 + set, s));
      read(set, fills[set]);
    end
    wait_misses_open(fills, $sformatf("held MemWrite in slice %0d", s));

    // MemRead delivered, every credit back
    start = model.now;
    while (((mesh.network.size() > 0) || (mesh.dut_credit[1] != mesh.router_depth[1])) &&
           (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end

    // invalidation buffers kept and taken
    mesh.hold_channel[1] = 1'b1;
    sent                 = mesh.flits_from_dut[1];
    for (int i = 0; i < 3; i++) begin
      void'(model.cluster_request(other(our + 1 + i), home_line(295 + i, 30 + i, neighbour), 1'b0, '0, '0));
    end
    start = model.now;
    while ((mesh.flits_from_dut[1] - sent < 3) && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (mesh.flits_from_dut[1] - sent != 3) begin
      model.fail($sformatf("held MemWrite in slice %0d: %0d MemRead of slice %0d sent on three router buffers", s,
                           mesh.flits_from_dut[1] - sent, neighbour));
    end

    // fills evict
    earlier                      = model.seen_kind[MSG_MEM_WRITE];
    mesh.hold_kind[MSG_MEM_DATA] = 1'b0;
    wait_ports("fills");

    // 20 local beats
    for (int i = 0; i < 10; i++) begin
      read(i % 4, hits[i % 4]);
    end
    wait_ports("local hits");
    tick(50);

    // invalidation credits returned
    mesh.hold_channel[1] = 1'b0;
    start                = model.now;
    while ((model.seen_kind[MSG_MEM_WRITE] - earlier < 3) && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (model.seen_kind[MSG_MEM_WRITE] - earlier != 3) begin
      model.fail($sformatf("held MemWrite in slice %0d: %0d of 3 MemWrite sent %0d cycles %s", s,
                           model.seen_kind[MSG_MEM_WRITE] - earlier, ANSWER_LIMIT,
                           "after the router returned its invalidation credits"));
    end

    // evicted lines read again
    for (int i = 0; i < 12; i++) begin
      read(i % 4, dirty[i]);
    end
    settle("held MemWrite");
  endtask

  // ==========================================================================
  // Writeback behind responses held at a port
  // ==========================================================================
  // Port 0 holds rsp_ready low with one line of slice 0 in its response
  // buffer and the next at the head of the slice's skid buffer. A fill then
  // evicts a dirty line of slice 0, whose beats wait behind port 0, so its
  // MemWrite must wait too. The reference model checks the MemWrite's line.
  task automatic test_held_writeback();
    logic [39:0] dirty [4];
    logic [39:0] hits [2];
    logic [39:0] fill [$];
    int          earlier;
    start_block();

    // one set of dirty lines
    for (int way = 0; way < 4; way++) begin
      dirty[way] = home_line(310 + way, 44, 0);
      write(way, dirty[way], random_word());
    end
    for (int i = 0; i < 2; i++) begin
      hits[i] = home_line(315, 45 + i, 0);
      read(i, hits[i]);
    end
    settle("dirty set");

    // two lines held at port 0
    port[0].ready_percent = 0;
    read(0, hits[0]);
    read(0, hits[1]);
    tick(40);

    // fill evicts behind them
    earlier = model.seen_kind[MSG_MEM_WRITE];
    fill.push_back(home_line(314, 44, 0));
    read(1, fill[0]);
    wait_misses_open(fill, "held writeback");
    tick(150);

    // port 0 released
    port[0].ready_percent = 100;
    settle("held writeback");
    if (model.seen_kind[MSG_MEM_WRITE] - earlier != 1) begin
      model.fail($sformatf("held writeback: %0d MemWrite sent for one dirty eviction",
                           model.seen_kind[MSG_MEM_WRITE] - earlier));
    end
  endtask

  // ==========================================================================
  // GetS payload: reads that carry write data and byte enables
  // ==========================================================================
  // The mesh model checks the unused payload bits of every flit.
  task automatic test_gets_payload();
    logic [1:0] codes [3];
    int         earlier;
    start_block();
    earlier = model.seen_kind[MSG_GETS];
    codes   = '{OP_FETCH, OP_READ, 2'd3};

    // data read of an absent replica line
    port[0].push(make_request(replica_line(other(our + 2), 300, 5, 0), OP_READ, 64'h1f68_51bb_f1cb_09a4, 8'hfe));
    wait_ports("data read");

    // every port and read code
    for (int p = 0; p < 4; p++) begin
      foreach (codes[c]) begin
        port[p].push(make_request(replica_line(other(our + 3 + c), 301 + p, 6 + c, p), codes[c], '1, 8'hff));
      end
    end
    wait_ports("reads");
    if (model.seen_kind[MSG_GETS] - earlier != 13) begin
      model.fail($sformatf("%0d GetS sent for 13 reads of absent replica lines", model.seen_kind[MSG_GETS] - earlier));
    end
  endtask

  // ==========================================================================
  // Protocol model counterexamples: a fill and an Inv behind a full miss buffer
  // ==========================================================================
  // Each sequence follows the model's trace message by message. Every entry
  // of the slice is taken when the fill or the Inv arrives, which stopped the
  // slice while fills and Invs reserved an entry.

  // A read of line z, which misses in slice s, must not send MemRead while
  // every entry of slice s is taken.
  task automatic expect_full(int s, logic [39:0] z, string what);
    int earlier;
    earlier = model.seen_kind[MSG_MEM_READ];
    read(3, z);
    tick(200);
    if (model.seen_kind[MSG_MEM_READ] != earlier) begin
      model.fail($sformatf("%s in slice %0d: MemRead for %h sent, so the miss buffer was not full", what, s, z));
    end
  endtask

  task automatic fill_behind_full(int s);
    logic [39:0] x;
    logic [39:0] z;
    int          requester [MISS_ENTRIES - 1];
    int          request [MISS_ENTRIES - 1];
    longint      answered [MISS_ENTRIES - 1];
    longint      read_answered;
    longint      start;
    int          taken;
    int          count;
    x = home_line(60 + s, 10 + s, s);
    z = home_line(64 + s, 14 + s, s);

    // home read misses, MemData held
    mesh.hold_kind[MSG_MEM_DATA] = 1'b1;
    taken = port[0].lines_taken;
    read(0, x);
    start = model.now;
    while (!model.dut_open.exists(line_key(x)) && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (!model.dut_open.exists(line_key(x))) begin
      model.fail($sformatf("fill behind a full miss buffer in slice %0d: no MemRead for %h", s, x));
    end

    // GetS from the other clusters, one at a time, wait behind the miss
    for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
      requester[i] = other(our + 1 + i);
      void'(model.cluster_request(requester[i], x, 1'b0, '0, '0));
      request[i]  = model.agent_pending[line_key(x) * 32 + longint'(requester[i])];
      answered[i] = NEVER;
      start       = model.now;
      while ((model.agent_sent[request[i]] < 0) && (model.now - start < ANSWER_LIMIT)) begin
        tick();
      end
      tick(20);
    end
    expect_full(s, z, "fill behind a full miss buffer");

    // MemData returned, every read answered in its order
    mesh.hold_kind[MSG_MEM_DATA] = 1'b0;
    read_answered = NEVER;
    start         = model.now;
    do begin
      tick();
      count = 0;
      for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
        if ((answered[i] == NEVER) &&
            !(model.agent_message.exists(request[i]) && !model.agent_answered[request[i]])) begin
          answered[i] = model.now;
        end
        count += (answered[i] != NEVER);
      end
      if ((read_answered == NEVER) && (port[0].lines_taken != taken)) begin
        read_answered = model.now;
      end
      count += (read_answered != NEVER);
    end while ((count < MISS_ENTRIES) && (model.now - start < ANSWER_LIMIT));
    if (count < MISS_ENTRIES) begin
      model.fail($sformatf("fill behind a full miss buffer in slice %0d: %0d of %0d reads of %h answered after MemData",
                           s, count, MISS_ENTRIES, x));
    end else begin
      for (int i = 1; i < MISS_ENTRIES - 1; i++) begin
        if (answered[i] <= answered[i - 1]) begin
          model.fail($sformatf("fill behind a full miss buffer in slice %0d: Data to cluster %0d at %0d, before cluster %0d",
                               s, requester[i], answered[i], requester[i - 1]));
        end
      end
    end
    settle("fill behind a full miss buffer");
  endtask

  task automatic inv_behind_full(int s);
    logic [39:0] x;
    logic [39:0] y;
    logic [39:0] z;
    logic [63:0] value;
    int          home;
    int          request;
    int          invs;
    int          taken [MISS_ENTRIES - 1];
    int          writes;
    longint      write_done;
    longint      read_done [MISS_ENTRIES - 1];
    longint      start;
    int          count;
    home = other(our + 5 + s);
    x    = home_line(70 + s, 20 + s, s);
    y    = replica_line(home, 70 + s, 24 + s, s);
    z    = home_line(74 + s, 28 + s, s);

    // read of y, its Data held at the home
    mesh.hold_kind[MSG_DATA] = 1'b1;
    taken[0] = port[0].lines_taken;
    read(0, y);
    start = model.now;
    while (!model.home_our_copy.exists(line_key(y)) && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (!model.home_our_copy.exists(line_key(y))) begin
      model.fail($sformatf("Inv behind a full miss buffer in slice %0d: no GetS for %h", s, y));
    end

    // the home of y reads x, which misses and fills
    void'(model.cluster_request(home, x, 1'b0, '0, '0));
    request = model.agent_pending[line_key(x) * 32 + longint'(home)];
    start   = model.now;
    while (model.agent_message.exists(request) && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (model.agent_message.exists(request)) begin
      model.fail($sformatf("Inv behind a full miss buffer in slice %0d: GetS for %h not answered", s, x));
    end

    // write of x upgrades it, the InvAck of the home of y held
    mesh.hold_kind[MSG_INV_ACK] = 1'b1;
    invs   = model.seen_inv_by_line.exists(line_key(x)) ? model.seen_inv_by_line[line_key(x)] : 0;
    writes = model.checked_writes;
    value  = random_word();
    write(0, x, value);
    start = model.now;
    while (!(model.seen_inv_by_line.exists(line_key(x)) && (model.seen_inv_by_line[line_key(x)] > invs)) &&
           (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (!(model.seen_inv_by_line.exists(line_key(x)) && (model.seen_inv_by_line[line_key(x)] > invs))) begin
      model.fail($sformatf("Inv behind a full miss buffer in slice %0d: write of %h sent no Inv to cluster %0d", s, x,
                           home));
    end

    // the home of y writes it and sends Inv, held, then the Data of y lands
    mesh.hold_kind[MSG_INV] = 1'b1;
    if (!model.home_write(y, random_word(), 8'hff)) begin
      model.fail($sformatf("bench: home of %h busy", y));
    end
    mesh.hold_kind[MSG_DATA] = 1'b0;
    start = model.now;
    while ((port[0].lines_taken == taken[0]) && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (port[0].lines_taken == taken[0]) begin
      model.fail($sformatf("Inv behind a full miss buffer in slice %0d: read of %h not answered", s, y));
    end

    // reads of x wait behind the upgrade until every entry is taken
    for (int p = 0; p < MISS_ENTRIES - 1; p++) begin
      taken[p]     = port[p].lines_taken;
      read_done[p] = NEVER;
      read(p, x);
    end
    tick(100);
    expect_full(s, z, "Inv behind a full miss buffer");

    // Inv of y answered while the upgrade still waits
    mesh.hold_kind[MSG_INV] = 1'b0;
    start = model.now;
    while (model.home_busy.exists(line_key(y)) && (model.now - start < ANSWER_LIMIT)) begin
      tick();
    end
    if (model.home_busy.exists(line_key(y))) begin
      model.fail($sformatf("Inv behind a full miss buffer in slice %0d: no InvAck for %h %0d cycles after its Inv",
                           s, y, ANSWER_LIMIT));
    end
    if (model.checked_writes != writes) begin
      model.fail($sformatf("Inv behind a full miss buffer in slice %0d: write of %h done before its InvAck", s, x));
    end

    // InvAck of x returned, write done ahead of the reads
    mesh.hold_kind[MSG_INV_ACK] = 1'b0;
    write_done = NEVER;
    start      = model.now;
    do begin
      tick();
      count = 0;
      if ((write_done == NEVER) && (model.checked_writes != writes)) begin
        write_done = model.now;
      end
      count += (write_done != NEVER);
      for (int p = 0; p < MISS_ENTRIES - 1; p++) begin
        if ((read_done[p] == NEVER) && (port[p].lines_taken != taken[p])) begin
          read_done[p] = model.now;
          if (port[p].line_data[63:0] != value) begin
            model.fail($sformatf("Inv behind a full miss buffer in slice %0d: port %0d read %h, not the written %h",
                                 s, p, port[p].line_data[63:0], value));
          end
        end
        count += (read_done[p] != NEVER);
      end
    end while ((count < MISS_ENTRIES) && (model.now - start < ANSWER_LIMIT));
    if (count < MISS_ENTRIES) begin
      model.fail($sformatf("Inv behind a full miss buffer in slice %0d: %0d of %0d requests for %h done after the InvAck",
                           s, count, MISS_ENTRIES, x));
    end else begin
      for (int p = 0; p < MISS_ENTRIES - 1; p++) begin
        if (read_done[p] <= write_done) begin
          model.fail($sformatf("Inv behind a full miss buffer in slice %0d: port %0d read of %h at %0d, write done at %0d",
                               s, p, x, read_done[p], write_done));
        end
      end
    end
    settle("Inv behind a full miss buffer");
  endtask

  task automatic test_full_miss_buffer();
    start_block();

    // messages to the block in the order sent
    mesh.reorder_percent = 0;
    for (int s = 0; s < 4; s++) begin
      fill_behind_full(s);
      inv_behind_full(s);
    end
  endtask

  // ==========================================================================
  // SEC-DED: bit errors injected into data and check-bit reads
  // ==========================================================================
  // An upset matches the address bits in compare. The bench does not know
  // the way of a line, so a test matches the set or, while only its own
  // lookups run, every address.
  task automatic arm_upset(logic [39:0] addr, logic [7:0] compare, logic [127:0] data_mask, logic [63:0] check_mask);
    leie_sram_fault_pkg::upset_address    = {addr[13:8], 2'b00} & compare;
    leie_sram_fault_pkg::upset_compare    = compare;
    leie_sram_fault_pkg::upset_data_mask  = data_mask;
    leie_sram_fault_pkg::upset_check_mask = check_mask;
    leie_sram_fault_pkg::upset_armed      = 1'b1;
  endtask

  task automatic disarm_upset();
    leie_sram_fault_pkg::upset_armed = 1'b0;
  endtask

  function automatic logic [63:0] one_bit();
    return 64'h1 << $urandom_range(63);
  endfunction

  function automatic logic [63:0] two_bits(int width);
    int first;
    int second;
    first  = int'($urandom_range(width - 1));
    second = (first + 1 + int'($urandom_range(width - 2))) % width;
    return (64'h1 << first) | (64'h1 << second);
  endfunction

  // one check bit in every byte
  function automatic logic [63:0] check_bit_each();
    logic [63:0] mask;
    for (int w = 0; w < 8; w++) begin
      mask[8 * w +: 8] = 8'h1 << $urandom_range(7);
    end
    return mask;
  endfunction

  // A word with one inverted bit reads corrected. A word with two reads as
  // stored, and its half carries the uncorrectable status.
  task automatic upset_read(int p, logic [39:0] addr, logic [127:0] data_mask, logic [63:0] check_mask);
    logic [511:0] expected;
    logic [1:0]   error;
    logic [63:0]  flip;
    longint       key;
    int           bits;
    int           taken;
    error = '0;
    for (int w = 0; w < 8; w++) begin
      key  = (line_key(addr) << 3) + w;
      flip = data_mask[64 * (w % 2) +: 64];
      bits = $countones(flip) + $countones(check_mask[8 * w +: 8]);
      expected[64 * w +: 64] = model.latest(key).value ^ ((bits == 2) ? flip : 64'h0);
      if (bits == 2) begin
        error[w / 4]     = 1'b1;
        model.upset[key] = 1'b1;
      end
    end
    taken = port[p].lines_taken;
    arm_upset(addr, 8'hfc, data_mask, check_mask);
    read_wait(p, addr);
    disarm_upset();
    model.upset.delete();
    if (port[p].lines_taken != taken + 1) begin
      model.fail($sformatf("upset read of %h: %0d lines returned", addr, port[p].lines_taken - taken));
    end else if ((port[p].line_data != expected) || (port[p].line_error != error)) begin
      for (int w = 0; w < 8; w++) begin
        if (port[p].line_data[64 * w +: 64] != expected[64 * w +: 64]) begin
          model.fail($sformatf("upset read of %h (data mask %h, check mask %h): word %0d is %h, expected %h", addr,
                               data_mask, check_mask, w, port[p].line_data[64 * w +: 64], expected[64 * w +: 64]));
        end
      end
      if (port[p].line_error != error) begin
        model.fail($sformatf("upset read of %h (data mask %h, check mask %h): uncorrectable halves %b, expected %b",
                             addr, data_mask, check_mask, port[p].line_error, error));
      end
    end
  endtask

  // every resident line of the sets, one inverted bit in every word
  task automatic upset_scan(logic [39:0] lines [$], bit check_bits);
    arm_upset('0, 8'h00, check_bits ? 128'h0 : {one_bit(), one_bit()}, check_bits ? check_bit_each() : 64'h0);
    foreach (lines[i]) begin
      read(i % 4, lines[i]);
    end
    wait_ports("upset scan");
    disarm_upset();
  endtask

  task automatic test_secded();
    logic [39:0] line;
    logic [39:0] lines [$];
    logic [39:0] set_lines [$];
    logic [63:0] value;
    logic [7:0]  be;
    longint      key;
    int          word;
    int          a;
    int          b;
    start_block();

    // two lines in every set of every slice
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < 64; set++) begin
        for (int s = 0; s < 4; s++) begin
          read(s, home_line(400 + round, set, s));
        end
      end
      settle("every set");
    end
    for (int round = 0; round < 2; round++) begin
      for (int set = 63; set >= 0; set--) begin
        for (int s = 0; s < 4; s++) begin
          read((s + 1 + round) % 4, home_line(400 + round, set, s));
        end
      end
    end
    settle("every set again");

    // single errors in every line, data bits then check bits
    for (int pass = 0; pass < 2; pass++) begin
      for (int set = 0; set < 64; set++) begin
        set_lines.delete();
        for (int round = 0; round < 2; round++) begin
          for (int s = 0; s < 4; s++) begin
            set_lines.push_back(home_line(400 + round, set, s));
          end
        end
        upset_scan(set_lines, pass == 1);
      end
    end

    // single, double and mixed errors, checked word by word
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        line = home_line(400 + (i % 2), 3 + 17 * i, s);
        upset_read((s + i) % 4, line, {one_bit(), one_bit()}, 64'h0);
        upset_read((s + i) % 4, line, {one_bit(), one_bit()}, 64'h0);
        upset_read((s + i) % 4, line, 128'h0, check_bit_each());
        for (int w = 0; w < 8; w++) begin
          upset_read((s + i + w) % 4, line, 128'h0, two_bits(8) << (8 * w));
        end
        upset_read((s + i) % 4, line, (i % 2 == 0) ? {64'h0, two_bits(64)} : {two_bits(64), 64'h0}, 64'h0);
        word = int'($urandom_range(7));
        upset_read((s + i) % 4, line, {one_bit(), one_bit()}, 64'h1 << (8 * word + int'($urandom_range(7))));
      end
    end

    // back-to-back writes: the second takes the first's line from the bypass
    for (int k = 0; k < 4; k++) begin
      for (int half = 0; half < 2; half++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          lines.delete();
          value = random_word();
          a     = 2 * k + half;
          b     = 2 * k + 1 - half;
          for (int s = 0; s < 4; s++) begin
            line = home_line(401, 9 + 8 * s, s);
            lines.push_back(line);
            write(s, {line[39:6], 3'(a), 3'b0}, (polarity == 0) ? value : ~value);
            write(s, {line[39:6], 3'(b), 3'b0}, random_word(), 8'h01);
            write(s, {line[39:6], 3'(b), 3'b0}, random_word(), 8'h80);
          end
          wait_ports("bypass writes");
          upset_scan(lines, 1'b0);
        end
      end
    end

    // a write corrects the word it merges into
    for (int s = 0; s < 4; s++) begin
      line = home_line(400, 11 + 8 * s, s);
      for (int w = 0; w < 8; w++) begin
        be = 8'($urandom_range(254, 1));
        if (w % 3 == 0) begin
          arm_upset(line, 8'hfc, 128'h0, 64'h1 << (8 * w + int'($urandom_range(7))));
        end else begin
          arm_upset(line, 8'hfc, (w % 2 == 0) ? {64'h0, one_bit()} : {one_bit(), 64'h0}, 64'h0);
        end
        write_wait(s, {line[39:6], 3'(w), 3'b0}, random_word(), be);
        disarm_upset();
        read_wait((s + 1) % 4, line);
      end
    end

    // a partial write meets a double error: discarded, the word is poisoned
    for (int s = 0; s < 4; s++) begin
      line = home_line(401, 13 + 8 * s, s);
      word = int'($urandom_range(7));
      key  = (line_key(line) << 3) + word;
      model.poison_word(key);
      arm_upset(line, 8'hfc, 128'h0, two_bits(8) << (8 * word));
      write_wait(s, {line[39:6], 3'(word), 3'b0}, random_word(), 8'h3c);
      disarm_upset();
      read_wait((s + 2) % 4, line);
      write_wait(s, {line[39:6], 3'(word), 3'b0}, random_word(), 8'hff);
      read_wait((s + 3) % 4, line);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  function automatic logic [4:0] cluster_for(string name);
    case (name)
      "workload":         return 5'd21;
      "random":           return 5'd6;
      "write_merge":      return 5'd9;
      "eviction":         return 5'd30;
      "upgrade":          return 5'd3;
      "inv_race":         return 5'd17;
      "reset":            return 5'd0;
      "config":           return 5'd12;
      "poison":           return 5'd31;
      "deadlock":         return 5'd14;
      "secded":           return 5'd27;
      "full_miss_buffer": return 5'd25;
      "held_data":        return 5'd10;
      "held_memwrite":    return 5'd19;
      "gets_payload":     return 5'd28;
      "held_writeback":   return 5'd22;
      default:            return 5'd5;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":         test_workload();
      "random":           test_random();
      "write_merge":      test_write_merge();
      "eviction":         test_eviction();
      "upgrade":          test_upgrade();
      "inv_race":         test_inv_race();
      "reset":            test_reset();
      "config":           test_config();
      "poison":           test_poison();
      "deadlock":         test_deadlock();
      "secded":           test_secded();
      "full_miss_buffer": test_full_miss_buffer();
      "held_data":        test_held_data();
      "held_memwrite":    test_held_memwrite();
      "gets_payload":     test_gets_payload();
      "held_writeback":   test_held_writeback();
      default:            model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // tests of one run, separated by commas
  function automatic void split_tests(string text, ref string names [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if ((i == text.len()) || (text[i] == ",")) begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin
    rst_n           = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
    mesh_in_valid   = 1'b0;
    mesh_in_flit    = '0;
    mesh_out_credit = '0;
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p]  = '0;
      req_op[p]    = '0;
      req_wdata[p] = '0;
      req_be[p]    = '0;
      req_tag[p]   = '0;
      rsp_ready[p] = 1'b0;
    end
    started  = 1'b0;
    stopping = 1'b0;
    stop_at  = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    split_tests(test_name, tests);
    our              = cluster_for(tests[0]);
    strap_cluster_id = our;
    cycle_limit      = 200000;
    model            = new(our);
    model.verbose    = $test$plusargs("verbose");
    mesh             = new(model);
    for (int p = 0; p < 4; p++) begin
      port[p] = new(p, model);
    end
    $display("test %s, cluster %0d", test_name, our);
    started = 1'b1;

    foreach (tests[i]) begin
      run_test(tests[i]);
      settle($sformatf("end of test %s", tests[i]));
    end
    tick(20);
    $display("checked %0d lines, %0d writes, %0d mesh messages, %0d ConfigAck", model.checked_lines,
             model.checked_writes, model.checked_messages, model.config_acks);
    $display("FIGURE cycles %0d", model.now);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  end

endmodule
