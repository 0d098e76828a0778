// ============================================================================
// leie_mesh_model.sv - router end of the mesh link and its traffic
// ============================================================================

package leie_mesh_model_pkg;

  import leie_pkg::*;
  import leie_tb_pkg::*;
  import leie_ref_model_pkg::*;

  class leie_mesh_model;

    leie_ref_model model;

    // ========================================================================
    // Link from the block
    // ========================================================================
    int            dut_credit [3];          // credits the block holds now
    int            router_depth [3];        // router buffers per channel, set at a reset
    longint        entry_free [int][$];     // router entries waiting to be freed, by cycle
    bit            entry_initial [int][$];
    bit            hold_channel [3];
    int            flits_from_dut [3];
    bit            assembling;
    message_t      assembly;
    int            assembly_beat;
    message_t      network [$];             // on the way to its destination, by cycle

    // ========================================================================
    // Link to the block
    // ========================================================================
    message_t      waiting [$];             // may leave from its cycle on
    bit            hold_kind [16];
    int            credit_in [3];
    int            credit_learned [3];
    bit            learned;
    int            pulses [3];
    longint        first_pulse [3];
    bit            sent_any;
    bit            sending;
    message_t      send_message;
    int            send_beat;
    int            reorder_percent;
    int            delay_min;
    int            delay_max;

    // ========================================================================
    // Generated traffic, in events per thousand cycles
    // ========================================================================
    bit            traffic_on;
    int            cluster_rate;
    int            cluster_write_percent;
    int            home_write_rate;
    int            home_probe_rate;
    int            cluster_low;
    int            cluster_high;

    // ========================================================================
    // Values driven in the next cycle
    // ========================================================================
    bit            in_valid;
    logic [287:0]  in_flit;
    logic [2:0]    out_credit;

    function new(leie_ref_model shared);
      model                 = shared;
      assembling            = 1'b0;
      assembly_beat         = 0;
      learned               = 1'b0;
      sent_any              = 1'b0;
      sending               = 1'b0;
      send_beat             = 0;
      reorder_percent       = 50;
      delay_min             = 1;
      delay_max             = 12;
      traffic_on            = 1'b0;
      cluster_rate          = 0;
      cluster_write_percent = 30;
      home_write_rate       = 0;
      home_probe_rate       = 0;
      cluster_low           = 0;
      cluster_high          = CLUSTERS - 1;
      in_valid              = 1'b0;
      in_flit               = '0;
      out_credit            = '0;
      foreach (hold_kind[k]) begin
        hold_kind[k] = 1'b0;
      end
      foreach (router_depth[v]) begin
        router_depth[v] = ROUTER_DEPTH;
      end
      restart();
    endfunction

    // The router buffers are all taken at reset and are freed from the credit start.
    function void restart();
      for (int v = 0; v < 3; v++) begin
        dut_credit[v]     = 0;
        credit_in[v]      = 0;
        pulses[v]         = 0;
        first_pulse[v]    = NEVER;
        flits_from_dut[v] = 0;
        hold_channel[v]   = 1'b0;
        entry_free[v].delete();
        entry_initial[v].delete();
        for (int e = 0; e < router_depth[v]; e++) begin
          entry_free[v].push_back(model.reset_until + CREDIT_START + e);
          entry_initial[v].push_back(1'b1);
        end
      end
      assembling = 1'b0;
      sending    = 1'b0;
      sent_any   = 1'b0;
      network.delete();
      waiting.delete();
    endfunction

    function bit idle();
      return !assembling && !sending && (network.size() == 0) && (waiting.size() == 0) && model.agents_idle();
    endfunction

    // ========================================================================
    // Sample the link at a clock edge
    // ========================================================================
    function void sample(bit out_valid, logic [287:0] out_flit, logic [2:0] in_credit);
      longint now;
      longint age;
      bit     reset_acted;
      now         = model.now;
      age         = model.age(now);
      // The first edge that samples rst_n low resets the port registers, so
      // they may still be active in the first cycle of reset.
      reset_acted = (model.reset_from > 0) ? (now > model.reset_from) : (now >= 4);
      if (model.in_reset(now)) begin
        if (reset_acted && out_valid) begin
          model.fail("mesh_out_valid high in reset");
        end
        if (reset_acted && (in_credit != '0)) begin
          model.fail("mesh_in_credit pulse in reset");
        end
        return;
      end

      // credits from the block
      for (int v = 0; v < 3; v++) begin
        if (in_credit[v]) begin
          if (age < CREDIT_START) begin
            model.fail($sformatf("mesh_in_credit[%0d] pulses %0d cycles after reset, before cycle %0d", v, age,
                                 CREDIT_START));
          end
          credit_in[v]++;
          pulses[v]++;
          if (first_pulse[v] == NEVER) begin
            first_pulse[v] = age;
          end
          if (learned && (credit_in[v] > credit_learned[v])) begin
            model.fail($sformatf("channel %0d: block returned more credits than its %0d buffer entries", v,
                                 credit_learned[v]));
          end
        end
      end

      // block buffer depth
      if (!learned && (age == CREDIT_START + 40)) begin
        if (sent_any) begin
          model.fail("bench: flit sent before the block's buffer depth was learned");
        end
        for (int v = 0; v < 3; v++) begin
          credit_learned[v] = credit_in[v];
          if (credit_in[v] < ((v == 2) ? 2 : 1)) begin
            model.fail($sformatf("channel %0d: block returned only %0d credits after reset", v, credit_in[v]));
          end
        end
        learned = 1'b1;
        $display("mesh_rx buffer entries per channel: %0d %0d %0d", credit_learned[0], credit_learned[1],
                 credit_learned[2]);
      end

      if (out_valid) begin
        take_flit(out_flit);
      end else if (assembling) begin
        model.fail($sformatf("%s: flits of one message not back to back", kind_name(assembly.kind)));
        assembling = 1'b0;
      end
    endfunction

    function void take_flit(logic [287:0] flit);
      logic [31:0]  header;
      logic [255:0] payload;
      logic [3:0]   kind;
      int           beat;
      int           v;
      header  = flit[31:0];
      payload = flit[287:32];
      kind    = header[HDR_TYPE_LSB +: 4];
      beat    = int'(header[HDR_BEAT_LSB +: 2]);
      model.progress();
      if (!known_kind(kind)) begin
        model.fail($sformatf("flit of unknown type %0d", kind));
        return;
      end
      if (header[31:25] != '0) begin
        model.fail($sformatf("%s header bits 31:25 not zero", kind_name(kind)));
      end
      if ((payload & unused_payload(kind, beat)) != '0) begin
        model.fail($sformatf("%s flit %0d: unused payload bits not zero (%h)", kind_name(kind), beat,
                             payload & unused_payload(kind, beat)));
      end

      // credit of the flit's channel
      v = channel_of(kind);
      if (dut_credit[v] == 0) begin
        model.fail($sformatf("%s sent on channel %0d without a credit", kind_name(kind), v));
      end else begin
        dut_credit[v]--;
      end
      flits_from_dut[v]++;
      entry_free[v].push_back(model.now + random_range(1, 3));
      entry_initial[v].push_back(1'b0);

      // message assembly
      if (assembling) begin
        if ((kind != assembly.kind) || (beat != assembly_beat) || (header[HDR_DST_LSB +: 5] != assembly.dst) ||
            (header[HDR_SLICE_LSB +: 2] != assembly.slice) || (header[HDR_ID_LSB +: 6] != assembly.id)) begin
          model.fail($sformatf("%s beat %0d interleaved into %s", kind_name(kind), beat, describe(assembly)));
          assembling = 1'b0;
          return;
        end
      end else begin
        if (beat != 0) begin
          model.fail($sformatf("%s starts with beat %0d", kind_name(kind), beat));
          return;
        end
        assembly       = '{default: '0};
        assembly.kind  = kind;
        assembly.dst   = header[HDR_DST_LSB +: 5];
        assembly.src   = header[HDR_SRC_LSB +: 5];
        assembly.slice = header[HDR_SLICE_LSB +: 2];
        assembly.id    = header[HDR_ID_LSB +: 6];
        assembly.cycle = model.now;
        assembling     = 1'b1;
      end

      // payload and poison
      case (kind)
        MSG_GETS, MSG_INV, MSG_MEM_READ: begin
          assembly.addr = payload[39:0];
        end
        MSG_WRITE_REQ: begin
          assembly.addr  = payload[39:0];
          assembly.wdata = payload[127:64];
          assembly.be    = payload[135:128];
        end
        MSG_DATA: begin
          assembly.line[256 * beat +: 256] = payload;
          assembly.poison[beat]            = header[HDR_POISON_BIT];
        end
        MSG_MEM_WRITE: begin
          if (beat == 0) begin
            assembly.addr = payload[39:0];
          end else begin
            assembly.line[256 * (beat - 1) +: 256] = payload;
            assembly.poison[beat - 1]              = header[HDR_POISON_BIT];
          end
        end
        MSG_WRITE_ACK: begin
          assembly.poison[0] = header[HDR_POISON_BIT];
        end
        default: begin
        end
      endcase
      if (header[HDR_POISON_BIT] && !((kind == MSG_DATA) || (kind == MSG_WRITE_ACK) || ((kind == MSG_MEM_WRITE) && (beat > 0)))) begin
        model.fail($sformatf("%s beat %0d carries a poison bit", kind_name(kind), beat));
      end

      assembly_beat = beat + 1;
      if (assembly_beat == flits_of(kind)) begin
        assembling = 1'b0;
        model.from_dut(assembly);
        assembly.cycle = model.now + random_range(delay_min, delay_max);
        network.push_back(assembly);
      end
    endfunction

    // ========================================================================
    // Deliveries and generated traffic, once per cycle
    // ========================================================================
    function void step();
      message_t m;
      int       i;
      if (model.in_reset(model.now + 1)) begin
        return;
      end

      // deliveries
      i = 0;
      while (i < network.size()) begin
        if ((network[i].cycle <= model.now) && !hold_channel[channel_of(network[i].kind)]) begin
          m = network[i];
          network.delete(i);
          model.deliver(m);
        end else begin
          i++;
        end
      end

      // queue for the link
      while (model.outbox.size() > 0) begin
        waiting.push_back(model.outbox.pop_front());
      end

      if (traffic_on && (model.age(model.now) > INIT_CYCLES)) begin
        generate_traffic();
      end
    endfunction

    function void generate_traffic();
      logic [39:0] addr;
      int          cluster;
      bit          write;
      int          word;
      if ((model.home_pool.size() > 0) && ($urandom_range(999) < 32'(cluster_rate))) begin
        addr    = model.home_pool[$urandom_range(model.home_pool.size() - 1)];
        cluster = random_range(cluster_low, cluster_high);
        write   = ($urandom_range(99) < 32'(cluster_write_percent));
        word    = remote_word(addr);
        if (write && (word >= 0)) begin
          addr[5:3] = 3'(word);
          void'(model.cluster_request(cluster, addr, 1'b1, random_word(), random_be()));
        end else begin
          void'(model.cluster_request(cluster, addr, 1'b0, '0, '0));
        end
      end
      if ((model.replica_pool.size() > 0) && ($urandom_range(999) < 32'(home_write_rate))) begin
        addr = model.replica_pool[$urandom_range(model.replica_pool.size() - 1)];
        word = remote_word(addr);
        if (word >= 0) begin
          addr[5:3] = 3'(word);
          void'(model.home_write(addr, random_word(), random_be()));
        end
      end
      if ((model.replica_pool.size() > 0) && ($urandom_range(999) < 32'(home_probe_rate))) begin
        addr = model.replica_pool[$urandom_range(model.replica_pool.size() - 1)];
        void'(model.home_probe(addr));
      end
    endfunction

    // word owned by remote writers
    function int remote_word(logic [39:0] addr);
      int start;
      start = int'($urandom_range(7));
      for (int i = 0; i < 8; i++) begin
        if (model.owner_of((line_key(addr) << 3) + (start + i) % 8) == 4) begin
          return (start + i) % 8;
        end
      end
      return -1;
    endfunction

    function logic [7:0] random_be();
      logic [7:0] be;
      if ($urandom_range(99) < 40) begin
        return 8'hff;
      end
      do begin
        be = 8'($urandom);
      end while (be == '0);
      return be;
    endfunction

    // ========================================================================
    // Drive the next cycle
    // ========================================================================
    function void drive();
      longint next;
      longint age;
      int     v;
      int     pick;
      int     eligible [$];
      next       = model.now + 1;
      age        = model.age(next);
      in_valid   = 1'b0;
      in_flit    = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      out_credit = '0;
      if (model.in_reset(next)) begin
        return;
      end

      // credits to the block
      if (age >= CREDIT_START) begin
        for (int c = 0; c < 3; c++) begin
          foreach (entry_free[c][e]) begin
            if ((entry_free[c][e] <= next) && (entry_initial[c][e] || !hold_channel[c])) begin
              out_credit[c] = 1'b1;
              dut_credit[c]++;
              entry_free[c].delete(e);
              entry_initial[c].delete(e);
              break;
            end
          end
        end
      end

      // flits to the block
      if (!sending && (learned || (age > CREDIT_START + 40))) begin
        foreach (waiting[i]) begin
          v = channel_of(waiting[i].kind);
          if ((waiting[i].cycle <= next) && !hold_kind[waiting[i].kind] && (credit_in[v] >= flits_of(waiting[i].kind))) begin
            eligible.push_back(i);
          end
        end
        if (eligible.size() > 0) begin
          pick = ($urandom_range(99) < 32'(reorder_percent)) ? eligible[$urandom_range(eligible.size() - 1)]
                                                               : eligible[0];
          send_message = waiting[pick];
          waiting.delete(pick);
          sending   = 1'b1;
          send_beat = 0;
        end
      end
      if (sending) begin
        in_valid = 1'b1;
        in_flit  = flit_of(send_message, send_beat);
        credit_in[channel_of(send_message.kind)]--;
        sent_any = 1'b1;
        send_beat++;
        if (send_beat == flits_of(send_message.kind)) begin
          sending = 1'b0;
          model.sent_to_dut(send_message);
        end
      end
    endfunction

    // ========================================================================
    // Reset of the block
    // ========================================================================
    // The router is reset with the block. Writes that already reached a home
    // stay there, everything else on the link is dropped.
    function void begin_reset();
      foreach (network[i]) begin
        if (network[i].kind == MSG_WRITE_REQ) begin
          model.apply_lost_write(network[i]);
        end
      end
      model.reset_state();
      restart();
    endfunction

    function bit credits_home();
      for (int v = 0; v < 3; v++) begin
        if (learned && (credit_in[v] != credit_learned[v])) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

  endclass

endpackage
