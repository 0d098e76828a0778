// ============================================================================
// leie_cluster_port.sv - request driver and response checker of one port
// ============================================================================

package leie_cluster_port_pkg;

  import leie_pkg::*;
  import leie_tb_pkg::*;
  import leie_ref_model_pkg::*;

  class leie_cluster_port;

    int            index;
    leie_ref_model model;

    // ========================================================================
    // Requests
    // ========================================================================
    request_t      queue [$];
    bit            presenting;
    request_t      current;
    int            current_tag;
    int            idle_left;
    bit            accepted_since_reset;
    bit            waiting_since_release;
    int            gap_max;

    // outstanding requests by tag
    bit            busy [TAGS];
    request_t      pending [TAGS];
    longint        issued [TAGS];
    longint        first_valid [TAGS];
    int            version [TAGS];
    bit            discarded [TAGS];
    int            outstanding;

    // ========================================================================
    // Responses
    // ========================================================================
    int            ready_percent;
    bit            in_line;
    int            line_tag;
    logic [255:0]  first_beat;
    logic [1:0]    first_status;
    bit            last_valid;
    bit            last_ready;
    logic [255:0]  last_data;
    logic [5:0]    last_tag;
    bit            last_last;
    logic [1:0]    last_status;
    bit            qualifiers_zero;

    // last line taken, for tests that check one read exactly
    logic [511:0]  line_data;
    logic [1:0]    line_error;
    int            lines_taken;

    // ========================================================================
    // Figures
    // ========================================================================
    longint        window_from;
    longint        window_to;
    longint        window_bytes;
    int            worst_probe;
    int            probes;
    bit            probe_phase [2];

    // ========================================================================
    // Values driven in the next cycle
    // ========================================================================
    bit            req_valid;
    logic [39:0]   req_addr;
    logic [1:0]    req_op;
    logic [63:0]   req_wdata;
    logic [7:0]    req_be;
    logic [5:0]    req_tag;
    bit            rsp_ready;

    function new(int port, leie_ref_model shared);
      index                 = port;
      model                 = shared;
      presenting            = 1'b0;
      current_tag           = 0;
      idle_left             = 0;
      accepted_since_reset  = 1'b0;
      waiting_since_release = 1'b0;
      gap_max               = 0;
      outstanding           = 0;
      ready_percent         = 100;
      in_line               = 1'b0;
      line_tag              = 0;
      last_valid            = 1'b0;
      last_ready            = 1'b0;
      qualifiers_zero       = 1'b0;
      window_from           = NEVER;
      window_to             = NEVER;
      window_bytes          = 0;
      line_data             = '0;
      line_error            = '0;
      lines_taken           = 0;
      worst_probe           = 0;
      probes                = 0;
      probe_phase[0]        = 1'b0;
      probe_phase[1]        = 1'b0;
      req_valid             = 1'b0;
      req_addr              = '0;
      req_op                = '0;
      req_wdata             = '0;
      req_be                = '0;
      req_tag               = '0;
      rsp_ready             = 1'b0;
      foreach (busy[t]) begin
        busy[t] = 1'b0;
      end
    endfunction

    function bit idle();
      return (queue.size() == 0) && !presenting && (outstanding == 0);
    endfunction

    function void push(request_t request);
      queue.push_back(request);
    endfunction

    // ========================================================================
    // Sample the port at a clock edge
    // ========================================================================
    function void sample(bit ready, bit valid, logic [255:0] data, logic [5:0] tag, bit last, logic [1:0] status);
      longint now;
      bit     reset;
      bit     reset_acted;
      bit     held;
      int     t;
      now         = model.now;
      reset       = model.in_reset(now);
      // The first edge that samples rst_n low resets the port registers, so
      // they may still be active in the first cycle of reset.
      reset_acted = (model.reset_from > 0) ? (now > model.reset_from) : (now >= 4);

      // Qualifiers are zero from cycle 4 of reset to the first response.
      // Reset cycle k is bench cycle reset_from + k - 1, because the edge
      // that ends bench cycle reset_from is the first to sample rst_n low.
      if (reset && (now - model.reset_from >= 3)) begin
        qualifiers_zero = 1'b1;
      end
      if (valid) begin
        qualifiers_zero = 1'b0;
      end
      if (qualifiers_zero && ((tag !== '0) || last || (status !== '0))) begin
        model.fail($sformatf("port %0d: rsp_tag %0d, rsp_last %0d, rsp_status %0d in reset or before the first response",
                             index, tag, last, status));
      end

      // reset and init
      if (reset) begin
        if (reset_acted && ready) begin
          model.fail($sformatf("port %0d: req_ready high in reset", index));
        end
        if (reset_acted && valid) begin
          model.fail($sformatf("port %0d: rsp_valid high in reset", index));
        end
        last_valid = 1'b0;
        return;
      end
      if (ready && (model.age(now) < INIT_CYCLES)) begin
        model.fail($sformatf("port %0d: req_ready high %0d cycles after reset, before the tag walk ends", index,
                             model.age(now)));
      end
      if (waiting_since_release && !accepted_since_reset && (model.age(now) == INIT_LIMIT)) begin
        model.fail($sformatf("port %0d: request held since reset not accepted %0d cycles after reset", index, INIT_LIMIT));
      end

      // request handshake
      if (req_valid && ready) begin
        t = current_tag;
        busy[t]        = 1'b1;
        pending[t]     = current;
        issued[t]      = now;
        first_valid[t] = NEVER;
        model.port_accept(index, current, version[t], discarded[t]);
        outstanding++;
        presenting           = 1'b0;
        accepted_since_reset = 1'b1;
      end

      // response held while not accepted
      held = last_valid && !last_ready;
      if (held) begin
        if (!valid) begin
          model.fail($sformatf("port %0d: rsp_valid dropped before rsp_ready", index));
        end else if ((data != last_data) || (tag != last_tag) || (last != last_last) || (status != last_status)) begin
          model.fail($sformatf("port %0d: response changed while waiting for rsp_ready", index));
        end
      end

      if (valid) begin
        if (!held) begin
          if (in_line) begin
            if (int'(tag) != line_tag) begin
              model.fail($sformatf("port %0d: beat with tag %0d inside the line of tag %0d", index, tag, line_tag));
            end
          end else if (outstanding == 0) begin
            model.fail($sformatf("port %0d: rsp_valid with no request outstanding", index));
          end else if (!busy[tag]) begin
            model.fail($sformatf("port %0d: response with tag %0d, which is not outstanding", index, tag));
          end else if (first_valid[tag] == NEVER) begin
            first_valid[tag] = now;
            if (pending[tag].probe) begin
              probes++;
              probe_phase[issued[tag] % 2] = 1'b1;
              if (int'(now - issued[tag]) > worst_probe) begin
                worst_probe = int'(now - issued[tag]);
              end
            end
          end
        end
        if (rsp_ready) begin
          take_beat(data, tag, last, status);
        end
      end

      last_valid  = valid;
      last_ready  = rsp_ready;
      last_data   = data;
      last_tag    = tag;
      last_last   = last;
      last_status = status;
    endfunction

    function void take_beat(logic [255:0] data, logic [5:0] tag, bit last, logic [1:0] status);
      int t;
      t = int'(tag);
      model.progress();
      if (in_line) begin
        if (t != line_tag) begin
          return;
        end
        if (!last) begin
          model.fail($sformatf("port %0d: second beat of a line without last", index));
        end
        if ((status != STATUS_DATA) && (status != STATUS_ERROR)) begin
          model.fail($sformatf("port %0d: read beat with status %0d", index, status));
        end
        count_bytes();
        line_data  = {data, first_beat};
        line_error = {status == STATUS_ERROR, first_status == STATUS_ERROR};
        lines_taken++;
        model.port_read_done(index, pending[t], issued[t], first_valid[t], line_data, line_error);
        release_tag(t);
        in_line = 1'b0;
        return;
      end
      if (!busy[t]) begin
        return;
      end
      if (pending[t].op == OP_WRITE) begin
        if (!last) begin
          model.fail($sformatf("port %0d: write response without last", index));
        end
        model.port_write_done(index, pending[t], version[t], discarded[t], first_valid[t], status, data);
        release_tag(t);
      end else begin
        if (last) begin
          model.fail($sformatf("port %0d: read response ended after one beat", index));
          model.port_done(line_key(pending[t].addr));
          release_tag(t);
          return;
        end
        if ((status != STATUS_DATA) && (status != STATUS_ERROR)) begin
          model.fail($sformatf("port %0d: read beat with status %0d", index, status));
        end
        count_bytes();
        in_line      = 1'b1;
        line_tag     = t;
        first_beat   = data;
        first_status = status;
      end
    endfunction

    function void count_bytes();
      if ((model.now >= window_from) && (model.now < window_to)) begin
        window_bytes += 32;
      end
    endfunction

    function void release_tag(int t);
      busy[t] = 1'b0;
      outstanding--;
    endfunction

    // ========================================================================
    // Drive the next cycle
    // ========================================================================
    function void drive();
      longint next;
      int     choice;
      next = model.now + 1;
      if (!presenting && (queue.size() > 0) && (next >= queue[0].not_before)) begin
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          choice = pick_tag();
          if (choice >= 0) begin
            current     = queue.pop_front();
            current_tag = choice;
            presenting  = 1'b1;
            idle_left   = (queue.size() > 0) ? queue[0].delay + random_range(0, gap_max) : 0;
          end
        end
      end
      if (model.age(next) == 0) begin
        waiting_since_release = presenting;
      end
      req_valid = presenting;
      if (presenting) begin
        req_addr  = current.addr;
        req_op    = current.op;
        req_wdata = current.wdata;
        req_be    = current.be;
        req_tag   = 6'(current_tag);
      end else begin
        req_addr  = {$urandom, $urandom};
        req_op    = 2'($urandom);
        req_wdata = random_word();
        req_be    = 8'($urandom);
        req_tag   = 6'($urandom);
      end
      rsp_ready = ($urandom_range(99) < 32'(ready_percent));
    endfunction

    function int pick_tag();
      int start;
      start = int'($urandom_range(TAGS - 1));
      for (int i = 0; i < TAGS; i++) begin
        if (!busy[(start + i) % TAGS]) begin
          return (start + i) % TAGS;
        end
      end
      return -1;
    endfunction

    // ========================================================================
    // Reset of the block
    // ========================================================================
    function void begin_reset();
      foreach (busy[t]) begin
        busy[t] = 1'b0;
      end
      outstanding          = 0;
      in_line              = 1'b0;
      last_valid           = 1'b0;
      accepted_since_reset = 1'b0;
    endfunction

  endclass

endpackage
