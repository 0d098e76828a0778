// ============================================================================
// leie_ref_model.sv - line values and coherence state for the scoreboard
// ============================================================================

package leie_ref_model_pkg;

  import leie_pkg::*;
  import leie_tb_pkg::*;

  class leie_ref_model;

    // ========================================================================
    // Time, reset and errors
    // ========================================================================
    longint     now;
    longint     reset_from;
    longint     reset_until;
    longint     previous_until;
    longint     last_progress;
    logic [4:0] our_cluster;
    int         errors;
    int         checked_lines;
    int         checked_writes;
    int         checked_messages;
    bit         verbose;

    // ========================================================================
    // Configuration in effect
    // ========================================================================
    logic [1:0] rotation;
    bit         config_open;
    message_t   config_packet;
    longint     config_arrived;
    longint     config_worst;
    int         config_acks;

    // ========================================================================
    // Line values
    // ========================================================================
    stored_word_t image [longint];
    version_t     history [longint][$];
    bit           written [longint];
    int           open_writes [longint];
    bit           remote_busy [longint];

    // ========================================================================
    // Simulated clusters (key line * 32 + cluster)
    // ========================================================================
    int           copy_state [longint];               // 1 valid, 2 invalidated, InvAck in flight
    int           copy_seen [longint];                // key * 8 + word
    int           acks_in_flight [longint];
    bit           sharer_possible [longint];
    int           agent_pending [longint];            // request key of the cluster's open request
    int           line_requests [longint];            // open cluster requests per line

    // requests of simulated clusters (key cluster * 256 + slice * 64 + id)
    message_t     agent_message [int];
    longint       agent_sent [int];
    bit           agent_answered [int];
    bit           agent_marked [int];
    int           agent_version [int];
    bit           agent_discarded [int];
    int           agent_seen [longint];               // request key * 8 + word

    // ========================================================================
    // Requests of this block on the mesh
    // ========================================================================
    message_t     dut_open [longint];                 // by line
    longint       open_id_line [int];                 // by header id
    longint       dut_inv_line [int];                 // engine entry id to line
    int           dut_inv_count [int];

    // ========================================================================
    // Remote homes of replica lines
    // ========================================================================
    bit           home_our_copy [longint];
    bit           home_busy [longint];
    bit           home_remote_write [longint];
    longint       home_write_key [longint];
    int           home_write_version [longint];
    bit           home_our_write_waiting [longint];
    message_t     home_our_write [longint];
    message_t     home_queue [longint][$];
    bit           home_stall;

    // Inv sent to this block (key home * 256 + slice * 64 + id)
    message_t     inv_record [int];
    bit           inv_sent [int];
    bit           inv_acked [int];

    // ========================================================================
    // Cluster port bookkeeping
    // ========================================================================
    int           port_lines [longint];
    longint       forward_key [longint][$];
    logic [63:0]  forward_data [longint][$];
    logic [7:0]   forward_be [longint][$];

    // expectations set by the tests
    bit           resident [longint];
    bit           miss_expected [longint];
    bit           upset [longint];                    // word reads uncorrectable, SRAM error injected

    // ========================================================================
    // Messages to the block, with the cycle they may leave
    // ========================================================================
    message_t     outbox [$];

    // ========================================================================
    // Traffic settings
    // ========================================================================
    logic [39:0]  home_pool [$];
    logic [39:0]  replica_pool [$];
    int           memory_delay_min;
    int           memory_delay_max;
    int           home_delay_min;
    int           home_delay_max;
    int           ack_delay_min;
    int           ack_delay_max;

    // counters read by the tests
    int           seen_kind [16];
    int           seen_inv_by_line [longint];
    int           seen_writeback_by_line [longint];

    function new(logic [4:0] cluster);
      our_cluster      = cluster;
      now              = 0;
      reset_from       = 0;
      reset_until      = FIRST_RESET;
      previous_until   = FIRST_RESET;
      last_progress    = 0;
      errors           = 0;
      checked_lines    = 0;
      checked_writes   = 0;
      checked_messages = 0;
      verbose          = 1'b0;
      rotation         = 2'd0;
      config_open      = 1'b0;
      config_arrived   = 0;
      config_worst     = 0;
      config_acks      = 0;
      home_stall       = 1'b0;
      memory_delay_min = 4;
      memory_delay_max = 24;
      home_delay_min   = 4;
      home_delay_max   = 24;
      ack_delay_min    = 2;
      ack_delay_max    = 20;
      foreach (seen_kind[k]) begin
        seen_kind[k] = 0;
      end
    endfunction

    // ========================================================================
    // Time and reporting
    // ========================================================================
    function bit in_reset(longint cycle);
      return (cycle >= reset_from) && (cycle < reset_until);
    endfunction

    // age 0 is the first cycle with rst_n high
    function longint age(longint cycle);
      return (cycle >= reset_from) ? cycle - reset_until : cycle - previous_until;
    endfunction

    function void schedule_reset(longint from, int length);
      previous_until = reset_until;
      reset_from     = from;
      reset_until    = from + length;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL cycle %0d: %s", now, text);
      end
    endfunction

    function void progress();
      last_progress = now;
    endfunction

    // ========================================================================
    // Line classes
    // ========================================================================
    function bit is_home(logic [39:0] addr);
      return addr[18:14] == our_cluster;
    endfunction

    function bit is_home_line(longint line);
      return is_home(line_address(line));
    endfunction

    function logic [1:0] slice_of(logic [39:0] addr);
      return is_home(addr) ? addr[7:6] : addr[7:6] + rotation;
    endfunction

    function int owner_of(longint key);
      return int'(mix(64'(key) ^ 64'h5a5a) % 5);
    endfunction

    // ========================================================================
    // Stored values and versions
    // ========================================================================
    function stored_word_t image_of(longint key);
      stored_word_t w;
      if (image.exists(key)) begin
        return image[key];
      end
      w.value  = initial_word(key);
      w.poison = 1'b0;
      return w;
    endfunction

    function void touch(longint key);
      version_t     v;
      stored_word_t w;
      if (history.exists(key)) begin
        return;
      end
      w           = image_of(key);
      v.value     = w.value;
      v.poison    = w.poison;
      v.created   = -1;
      v.committed = -1;
      v.writer    = AGENT_SYSTEM;
      history[key].push_back(v);
    endfunction

    function version_t latest(longint key);
      touch(key);
      return history[key][history[key].size() - 1];
    endfunction

    // A partial write to a poisoned word makes no version and returns -1.
    function int write_word(longint key, logic [63:0] wdata, logic [7:0] be, int writer, output bit discarded);
      version_t base;
      version_t v;
      base      = latest(key);
      discarded = base.poison && (be != 8'hff);
      if (discarded) begin
        return -1;
      end
      v.value     = merge_word(base.poison ? 64'h0 : base.value, wdata, be);
      v.poison    = 1'b0;
      v.created   = now;
      v.committed = NEVER;
      v.writer    = writer;
      history[key].push_back(v);
      return history[key].size() - 1;
    endfunction

    // A write is done. Every simulated cluster that still holds, or has not
    // yet acknowledged the Inv for, an older value of the word is an error.
    function void commit(longint key, int version, longint when);
      longint line;
      longint copy;
      if (version < 0) begin
        return;
      end
      history[key][version].committed = when;
      remote_busy.delete(key);
      line = key >> 3;
      if (!is_home_line(line)) begin
        return;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        copy = line * 32 + c;
        if (copy_state.exists(copy) && copy_seen[copy * 8 + (key & 7)] < version) begin
          fail($sformatf("write to home line %h word %0d acknowledged while cluster %0d %s", line_address(line),
                         key & 7, c, (copy_state[copy] == 1) ? "still holds the old value (no Inv)"
                                                              : "has not had its InvAck received"));
        end
      end
    endfunction

    // A line stays written while a write to it is open, because that write
    // may land after a writeback.
    function void write_opened(longint line);
      written[line]     = 1'b1;
      open_writes[line] = open_writes.exists(line) ? open_writes[line] + 1 : 1;
    endfunction

    function void write_closed(longint line);
      if (open_writes.exists(line)) begin
        open_writes[line]--;
        if (open_writes[line] == 0) begin
          open_writes.delete(line);
        end
      end
    endfunction

    // A partial write that meets an injected double error is discarded, and
    // the block stores the word poisoned from then on.
    function void poison_word(longint key);
      version_t v;
      touch(key);
      v.value     = 64'h0;
      v.poison    = 1'b1;
      v.created   = now;
      v.committed = now;
      v.writer    = AGENT_SYSTEM;
      history[key].push_back(v);
    endfunction

    function void inject_poison(logic [39:0] addr, int half);
      longint key;
      for (int w = 0; w < 4; w++) begin
        key = (line_key(addr) << 3) + 4 * half + w;
        if (history.exists(key)) begin
          fail($sformatf("bench: poison injected into word %h after it was used", key));
        end
        image[key] = '{value: initial_word(key), poison: 1'b1};
      end
    endfunction

    // ========================================================================
    // Line check against the versions a reader may see
    // ========================================================================
    // A reader sees, per word, any version between the newest one committed
    // before it asked (or its own newest write) and the newest one created
    // before it was answered. A poisoned half may turn its clean words
    // unreadable too, because poison travels per half line.
    function bit check_line(longint line, int agent, longint issued, longint answered, logic [511:0] data,
                            logic [1:0] error_half, bit exact_half, string what, output int seen [8]);
      bit     can_clean [8];
      bit     can_poison [8];
      bit     half_poison [2];
      bit     line_poison;
      bit     ok;
      longint key;
      int     low;
      int     high;
      string  choices;
      ok = 1'b1;
      checked_lines++;
      for (int w = 0; w < 8; w++) begin
        key = (line << 3) + w;
        touch(key);
        low  = 0;
        high = 0;
        foreach (history[key][i]) begin
          if (history[key][i].committed < issued) begin
            low = i;
          end
          if ((history[key][i].writer == agent) && (history[key][i].created < issued)) begin
            low = (i > low) ? i : low;
          end
          if (history[key][i].created < answered) begin
            high = i;
          end
        end
        can_clean[w]  = 1'b0;
        can_poison[w] = 1'b0;
        seen[w]       = -1;
        for (int i = low; i <= high; i++) begin
          if (history[key][i].poison) begin
            can_poison[w] = 1'b1;
            seen[w]       = 1 << 30;
          end else if (history[key][i].value == data[64 * w +: 64]) begin
            can_clean[w] = 1'b1;
            if (seen[w] < i) begin
              seen[w] = i;
            end
          end
        end
        if (upset.exists(key)) begin
          can_poison[w] = 1'b1;
        end
      end
      line_poison = 1'b0;
      for (int h = 0; h < 2; h++) begin
        half_poison[h] = can_poison[4 * h] | can_poison[4 * h + 1] | can_poison[4 * h + 2] | can_poison[4 * h + 3];
        line_poison    = line_poison | half_poison[h];
      end
      for (int w = 0; w < 8; w++) begin
        int h;
        h = w / 4;
        if (!can_clean[w] && !(error_half[h] && (can_poison[w] || half_poison[h]))) begin
          key     = (line << 3) + w;
          choices = "";
          foreach (history[key][i]) begin
            choices = {choices, $sformatf(" v%0d=%h%s (writer %0d, %0d to %0d)", i, history[key][i].value,
                                          history[key][i].poison ? " poisoned" : "", history[key][i].writer,
                                          history[key][i].created, history[key][i].committed)};
          end
          fail($sformatf("%s: line %h word %0d is %h%s, allowed from v%0d to v%0d of%s", what, line_address(line), w,
                         data[64 * w +: 64], error_half[h] ? " with error" : "", low_of(key, agent, issued),
                         high_of(key, answered), choices));
          ok = 1'b0;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (error_half[h] && !(exact_half ? half_poison[h] : line_poison)) begin
          fail($sformatf("%s: line %h half %0d marked uncorrectable but holds no poisoned word", what,
                         line_address(line), h));
          ok = 1'b0;
        end
      end
      return ok;
    endfunction

    function int low_of(longint key, int agent, longint issued);
      int low;
      low = 0;
      foreach (history[key][i]) begin
        if ((history[key][i].committed < issued) || ((history[key][i].writer == agent) && (history[key][i].created < issued))) begin
          low = i;
        end
      end
      return low;
    endfunction

    function int high_of(longint key, longint answered);
      int high;
      high = 0;
      foreach (history[key][i]) begin
        if (history[key][i].created < answered) begin
          high = i;
        end
      end
      return high;
    endfunction

    function void line_image(longint line, output logic [511:0] data, output logic [1:0] poison);
      stored_word_t w;
      poison = 2'b00;
      for (int i = 0; i < 8; i++) begin
        w                 = image_of((line << 3) + i);
        data[64 * i +: 64] = w.poison ? 64'h0 : w.value;
        poison[i / 4]     = poison[i / 4] | w.poison;
      end
    endfunction

    // ========================================================================
    // Cluster ports
    // ========================================================================
    function void port_accept(int port, request_t request, output int version, output bit discarded);
      longint line;
      longint key;
      line      = line_key(request.addr);
      key       = word_key(request.addr);
      version   = -1;
      discarded = 1'b0;
      progress();
      if (port_lines.exists(line)) begin
        port_lines[line]++;
      end else begin
        port_lines[line] = 1;
      end
      if (request.op != OP_WRITE) begin
        return;
      end
      version = write_word(key, request.wdata, request.be, port, discarded);
      if (is_home(request.addr)) begin
        write_opened(line);
      end else begin
        forward_key[line].push_back(key);
        forward_data[line].push_back(request.wdata);
        forward_be[line].push_back(request.be);
      end
    endfunction

    function void port_done(longint line);
      progress();
      if (port_lines.exists(line)) begin
        port_lines[line]--;
        if (port_lines[line] == 0) begin
          port_lines.delete(line);
        end
      end
    endfunction

    function void port_read_done(int port, request_t request, longint issued, longint answered, logic [511:0] data,
                                 logic [1:0] error_half);
      longint line;
      int     seen [8];
      line = line_key(request.addr);
      void'(check_line(line, port, issued, answered, data, error_half, 1'b0,
                       $sformatf("port %0d read at %0d", port, issued), seen));
      if (miss_expected.exists(line)) begin
        fail($sformatf("port %0d read of line %h was answered without a fetch, but the line must have been dropped",
                       port, request.addr));
        miss_expected.delete(line);
      end
      port_done(line);
    endfunction

    function void port_write_done(int port, request_t request, int version, bit discarded, longint answered,
                                  logic [1:0] status, logic [255:0] data);
      logic [1:0] expected;
      checked_writes++;
      expected = discarded ? STATUS_ERROR : STATUS_WRITE_DONE;
      if (status != expected) begin
        fail($sformatf("port %0d write to %h be %h: status %0d, expected %0d", port, request.addr, request.be, status,
                       expected));
      end
      if (data != '0) begin
        fail($sformatf("port %0d write to %h: response data not zero", port, request.addr));
      end
      commit(word_key(request.addr), version, answered);
      if (is_home(request.addr)) begin
        write_closed(line_key(request.addr));
      end
      port_done(line_key(request.addr));
    endfunction

    // ========================================================================
    // Messages sent by the block
    // ========================================================================
    function void open_request(message_t m, longint line);
      if (dut_open.exists(line)) begin
        fail($sformatf("%s for line %h while %s for it is still open", kind_name(m.kind), line_address(line),
                       kind_name(dut_open[line].kind)));
      end
      if (open_id_line.exists(int'(m.id))) begin
        fail($sformatf("%s uses id %0d still held by line %h", kind_name(m.kind), m.id,
                       line_address(open_id_line[int'(m.id)])));
      end
      if (m.id[5:4] != m.slice) begin
        fail($sformatf("%s id %0d is not a fill slot of owner slice %0d", kind_name(m.kind), m.id, m.slice));
      end
      if (resident.exists(line)) begin
        fail($sformatf("%s for line %h, which must hit", kind_name(m.kind), line_address(line)));
      end
      if (m.kind != MSG_MEM_WRITE) begin
        miss_expected.delete(line);
      end
      dut_open[line]            = m;
      open_id_line[int'(m.id)] = line;
    endfunction

    function void from_dut(message_t m);
      longint line;
      longint key;
      int     request;
      int     seen [8];
      bit     found;
      line = line_key(m.addr);
      key  = word_key(m.addr);
      checked_messages++;
      progress();
      seen_kind[m.kind]++;
      if (verbose) begin
        $display("%0d: block sent %s", now, describe(m));
      end
      if (m.src != our_cluster) begin
        fail($sformatf("%s carries source cluster %0d", describe(m), m.src));
      end
      case (m.kind)

        // replica read miss
        MSG_GETS: begin
          if (is_home(m.addr)) begin
            fail($sformatf("GetS for home line %h", m.addr));
          end
          if (m.dst != m.addr[18:14]) begin
            fail($sformatf("GetS for %h sent to cluster %0d, not its home", m.addr, m.dst));
          end
          if (!port_lines.exists(line)) begin
            fail($sformatf("GetS for %h with no port request for the line", m.addr));
          end
          if (!config_open && (m.slice != slice_of(m.addr))) begin
            fail($sformatf("GetS for %h owned by slice %0d, expected %0d", m.addr, m.slice, slice_of(m.addr)));
          end
          open_request(m, line);
        end

        // write to a replica line
        MSG_WRITE_REQ: begin
          if (is_home(m.addr)) begin
            fail($sformatf("WriteReq for home line %h", m.addr));
          end
          if (m.dst != m.addr[18:14]) begin
            fail($sformatf("WriteReq for %h sent to cluster %0d, not its home", m.addr, m.dst));
          end
          if (!config_open && (m.slice != slice_of(m.addr))) begin
            fail($sformatf("WriteReq for %h owned by slice %0d, expected %0d", m.addr, m.slice, slice_of(m.addr)));
          end
          found = 1'b0;
          if (forward_key.exists(line)) begin
            foreach (forward_key[line][i]) begin
              if (!found && (forward_key[line][i] == key) && (forward_be[line][i] == m.be) &&
                  (((forward_data[line][i] ^ m.wdata) & byte_mask(m.be)) == '0)) begin
                found = 1'b1;
                forward_key[line].delete(i);
                forward_data[line].delete(i);
                forward_be[line].delete(i);
              end
            end
          end
          if (!found) begin
            fail($sformatf("WriteReq %h data %h be %h matches no port write", m.addr, m.wdata, m.be));
          end
          open_request(m, line);
        end

        // home line fill
        MSG_MEM_READ: begin
          if (!is_home(m.addr)) begin
            fail($sformatf("MemRead for replica line %h", m.addr));
          end
          if (!port_lines.exists(line) && !line_requests.exists(line)) begin
            fail($sformatf("MemRead for %h with no request for the line", m.addr));
          end
          if (m.slice != m.addr[7:6]) begin
            fail($sformatf("MemRead for %h owned by slice %0d", m.addr, m.slice));
          end
          open_request(m, line);
        end

        // writeback
        MSG_MEM_WRITE: begin
          seen_writeback_by_line[line] = seen_writeback_by_line.exists(line) ? seen_writeback_by_line[line] + 1 : 1;
          if (!is_home(m.addr)) begin
            fail($sformatf("MemWrite for replica line %h", m.addr));
          end
          if (!written.exists(line)) begin
            fail($sformatf("MemWrite for %h, which was not written since it was filled", m.addr));
          end
          if (m.slice != m.addr[7:6]) begin
            fail($sformatf("MemWrite for %h owned by slice %0d", m.addr, m.slice));
          end
          void'(check_line(line, AGENT_NONE, m.cycle, m.cycle, m.line, m.poison, 1'b1,
                           $sformatf("MemWrite at %0d", m.cycle), seen));
          write_back(line, m.line, m.poison);
          if (!open_writes.exists(line)) begin
            written.delete(line);
          end
          open_request(m, line);
        end

        // answer to a simulated cluster
        MSG_DATA, MSG_WRITE_ACK: begin
          request = int'(m.dst) * 256 + int'(m.slice) * 64 + int'(m.id);
          if (!agent_message.exists(request) || (agent_sent[request] < 0) || agent_answered[request]) begin
            fail($sformatf("%s answers no open request", describe(m)));
          end else if ((m.kind == MSG_DATA) != (agent_message[request].kind == MSG_GETS)) begin
            fail($sformatf("%s answers a %s", describe(m), kind_name(agent_message[request].kind)));
          end else begin
            agent_answered[request] = 1'b1;
            line = line_key(agent_message[request].addr);
            key  = word_key(agent_message[request].addr);
            if (m.kind == MSG_DATA) begin
              void'(check_line(line, AGENT_CLUSTER_BASE + int'(m.dst), agent_sent[request], m.cycle, m.line, m.poison,
                               1'b1, $sformatf("Data to cluster %0d", m.dst), seen));
              for (int w = 0; w < 8; w++) begin
                agent_seen[longint'(request) * 8 + w] = seen[w];
              end
              sharer_possible[line * 32 + longint'(m.dst)] = 1'b1;
            end else begin
              checked_writes++;
              if (m.poison[0] != agent_discarded[request]) begin
                fail($sformatf("WriteAck to cluster %0d for %h: poison bit %0d, expected %0d", m.dst,
                               agent_message[request].addr, m.poison[0], agent_discarded[request]));
              end
              commit(key, agent_version[request], m.cycle);
              write_closed(line);
            end
          end
        end

        // invalidation of a simulated cluster
        MSG_INV: begin
          seen_inv_by_line[line] = seen_inv_by_line.exists(line) ? seen_inv_by_line[line] + 1 : 1;
          if (!is_home(m.addr)) begin
            fail($sformatf("Inv for replica line %h", m.addr));
          end
          if (m.dst == our_cluster) begin
            fail($sformatf("Inv for %h sent to this cluster", m.addr));
          end
          if ((m.id > 6'd7) || (m.id[2:1] != m.addr[7:6]) || (m.slice != m.addr[7:6])) begin
            fail($sformatf("Inv for %h carries slice %0d and engine entry %0d, not an entry of home slice %0d", m.addr,
                           m.slice, m.id, m.addr[7:6]));
          end
          if (!sharer_possible.exists(line * 32 + longint'(m.dst)) && !agent_pending.exists(line * 32 + longint'(m.dst))) begin
            fail($sformatf("Inv for %h to cluster %0d, which never asked for the line", m.addr, m.dst));
          end
          sharer_possible.delete(line * 32 + longint'(m.dst));
          if (dut_inv_count.exists(int'(m.id)) && (dut_inv_count[int'(m.id)] > 0) && (dut_inv_line[int'(m.id)] != line)) begin
            fail($sformatf("Inv for %h uses engine entry %0d still open for %h", m.addr, m.id,
                           line_address(dut_inv_line[int'(m.id)])));
          end
          dut_inv_line[int'(m.id)]  = line;
          dut_inv_count[int'(m.id)] = dut_inv_count.exists(int'(m.id)) ? dut_inv_count[int'(m.id)] + 1 : 1;
        end

        // answer to an Inv of a remote home
        MSG_INV_ACK: begin
          request = int'(m.dst) * 256 + int'(m.slice) * 64 + int'(m.id);
          if (!inv_record.exists(request) || !inv_sent[request] || inv_acked[request]) begin
            fail($sformatf("%s answers no open Inv", describe(m)));
          end else begin
            inv_acked[request] = 1'b1;
            line               = line_key(inv_record[request].addr);
            if (home_remote_write.exists(line) && home_remote_write[line]) begin
              commit(home_write_key[line], home_write_version[line], m.cycle);
              home_remote_write[line] = 1'b0;
            end
          end
        end

        MSG_CONFIG_ACK: begin
          config_done(m);
        end

        default: begin
          fail($sformatf("block sent %s, which it never sends", describe(m)));
        end
      endcase
    endfunction

    // Memory keeps the line. Poison marks every word of its half.
    function void write_back(longint line, logic [511:0] data, logic [1:0] poison);
      longint   key;
      version_t v;
      for (int w = 0; w < 8; w++) begin
        key        = (line << 3) + w;
        image[key] = '{value: data[64 * w +: 64], poison: poison[w / 4]};
        if (poison[w / 4] && !latest(key).poison) begin
          v.value     = 64'h0;
          v.poison    = 1'b1;
          v.created   = now;
          v.committed = now;
          v.writer    = AGENT_SYSTEM;
          history[key].push_back(v);
        end
      end
    endfunction

    // ========================================================================
    // Configuration
    // ========================================================================
    function void send_config(logic [7:0] settings, logic [4:0] source);
      message_t m;
      m          = '{default: '0};
      m.kind     = MSG_CONFIG;
      m.dst      = our_cluster;
      m.src      = source;
      m.settings = settings;
      m.cycle    = now;
      config_open   = 1'b1;
      config_packet = m;
      outbox.push_back(m);
    endfunction

    function void config_done(message_t m);
      longint elapsed;
      bit     replicas_lost;
      if (!config_open || (config_arrived < 0)) begin
        fail("ConfigAck with no Config open");
        return;
      end
      if (m.dst != config_packet.src) begin
        fail($sformatf("ConfigAck sent to cluster %0d, Config came from %0d", m.dst, config_packet.src));
      end
      elapsed = now - config_arrived;
      if (elapsed > config_worst) begin
        config_worst = elapsed;
      end
      if (elapsed > CONFIG_LIMIT) begin
        fail($sformatf("ConfigAck %0d cycles after the Config packet, limit %0d", elapsed, CONFIG_LIMIT));
      end
      if (config_packet.settings[7]) begin
        flush_done();
      end
      replicas_lost = (config_packet.settings[1:0] != rotation) || !config_packet.settings[6] || config_packet.settings[7];
      rotation      = config_packet.settings[1:0];
      config_open   = 1'b0;
      config_acks++;
      if (replicas_lost) begin
        foreach (history[key]) begin
          if (!is_home_line(key >> 3)) begin
            miss_expected[key >> 3] = 1'b1;
            resident.delete(key >> 3);
          end
        end
      end
    endfunction

    // At a flush's ConfigAck every writeback and invalidation must be done.
    function void flush_done();
      longint line;
      stored_word_t w;
      version_t     v;
      foreach (dut_open[l]) begin
        if (dut_open[l].kind == MSG_MEM_WRITE) begin
          fail($sformatf("flush: ConfigAck before MemWriteAck of %h", line_address(l)));
        end
      end
      foreach (copy_state[copy]) begin
        fail($sformatf("flush: ConfigAck while cluster %0d still holds home line %h", copy % 32,
                       line_address(copy / 32)));
      end
      foreach (history[key]) begin
        line = key >> 3;
        if (is_home_line(line)) begin
          w = image_of(key);
          v = latest(key);
          if ((v.poison != w.poison) || (!v.poison && (v.value != w.value))) begin
            fail($sformatf("flush: word %h of line %h not written back (memory %h, latest %h)", key & 7,
                           line_address(line), w.value, v.value));
          end
        end
      end
    endfunction

    // ========================================================================
    // Messages the mesh delivers to simulated clusters, homes and memory
    // ========================================================================
    function void post(message_t m, int low, int high);
      m.cycle = now + random_range(low, high);
      outbox.push_back(m);
    endfunction

    function message_t reply_to(message_t request, logic [3:0] kind);
      message_t m;
      m       = '{default: '0};
      m.kind  = kind;
      m.dst   = our_cluster;
      m.src   = request.dst;
      m.slice = request.slice;
      m.id    = request.id;
      m.addr  = request.addr;
      return m;
    endfunction

    function void deliver(message_t m);
      longint line;
      longint copy;
      int     request;
      line = line_key(m.addr);
      case (m.kind)
        MSG_GETS, MSG_WRITE_REQ: begin
          if (home_stall || home_busy.exists(line)) begin
            home_queue[line].push_back(m);
          end else begin
            home_serve(m);
          end
        end

        MSG_MEM_READ: begin
          message_t r;
          r     = reply_to(m, MSG_MEM_DATA);
          r.src = 5'd0;
          line_image(line, r.line, r.poison);
          post(r, memory_delay_min, memory_delay_max);
        end

        MSG_MEM_WRITE: begin
          message_t r;
          r     = reply_to(m, MSG_MEM_WRITE_ACK);
          r.src = 5'd0;
          post(r, memory_delay_min, memory_delay_max);
        end

        MSG_DATA, MSG_WRITE_ACK: begin
          request = int'(m.dst) * 256 + int'(m.slice) * 64 + int'(m.id);
          if (agent_message.exists(request)) begin
            line = line_key(agent_message[request].addr);
            copy = line * 32 + longint'(m.dst);
            if ((m.kind == MSG_DATA) && !agent_marked[request]) begin
              copy_state[copy] = 1;
              for (int w = 0; w < 8; w++) begin
                copy_seen[copy * 8 + w] = agent_seen[longint'(request) * 8 + w];
              end
            end
            close_agent_request(request);
          end
        end

        MSG_INV: begin
          message_t r;
          copy = line * 32 + longint'(m.dst);
          if (copy_state.exists(copy)) begin
            copy_state[copy] = 2;
          end
          if (agent_pending.exists(copy) && (agent_message[agent_pending[copy]].kind == MSG_GETS)) begin
            agent_marked[agent_pending[copy]] = 1'b1;
          end
          acks_in_flight[copy] = acks_in_flight.exists(copy) ? acks_in_flight[copy] + 1 : 1;
          r     = reply_to(m, MSG_INV_ACK);
          r.src = m.dst;
          post(r, ack_delay_min, ack_delay_max);
        end

        MSG_INV_ACK: begin
          request = int'(m.dst) * 256 + int'(m.slice) * 64 + int'(m.id);
          if (inv_record.exists(request)) begin
            line = line_key(inv_record[request].addr);
            inv_record.delete(request);
            inv_sent.delete(request);
            inv_acked.delete(request);
            home_release(line);
          end
        end

        default: begin
        end
      endcase
    endfunction

    function void close_agent_request(int request);
      longint line;
      line = line_key(agent_message[request].addr);
      agent_pending.delete(line * 32 + longint'(agent_message[request].src));
      if (line_requests.exists(line)) begin
        line_requests[line]--;
        if (line_requests[line] == 0) begin
          line_requests.delete(line);
        end
      end
      for (int w = 0; w < 8; w++) begin
        agent_seen.delete(longint'(request) * 8 + w);
      end
      agent_message.delete(request);
      agent_sent.delete(request);
      agent_answered.delete(request);
      agent_marked.delete(request);
      agent_version.delete(request);
      agent_discarded.delete(request);
    endfunction

    // ========================================================================
    // Remote homes
    // ========================================================================
    function void home_serve(message_t m);
      longint   line;
      message_t r;
      line = line_key(m.addr);
      if (m.kind == MSG_GETS) begin
        r = reply_to(m, MSG_DATA);
        line_image(line, r.line, r.poison);
        home_our_copy[line] = 1'b1;
        post(r, home_delay_min, home_delay_max);
      end else if (home_our_copy.exists(line)) begin
        home_our_copy.delete(line);
        home_busy[line]              = 1'b1;
        home_remote_write[line]      = 1'b0;
        home_our_write_waiting[line] = 1'b1;
        home_our_write[line]         = m;
        send_inv(line, m.dst);
      end else begin
        home_apply_write(m);
      end
    endfunction

    function void home_apply_write(message_t m);
      longint       key;
      stored_word_t w;
      message_t     r;
      key = word_key(m.addr);
      w   = image_of(key);
      r   = reply_to(m, MSG_WRITE_ACK);
      if (w.poison && (m.be != 8'hff)) begin
        r.poison = 2'b01;
      end else begin
        image[key] = '{value: merge_word(w.poison ? 64'h0 : w.value, m.wdata, m.be), poison: 1'b0};
      end
      post(r, home_delay_min, home_delay_max);
    endfunction

    function void home_release(longint line);
      message_t m;
      home_busy.delete(line);
      home_remote_write.delete(line);
      if (home_our_write_waiting.exists(line) && home_our_write_waiting[line]) begin
        home_our_write_waiting.delete(line);
        home_apply_write(home_our_write[line]);
      end
      while (!home_stall && !home_busy.exists(line) && home_queue.exists(line) && (home_queue[line].size() > 0)) begin
        m = home_queue[line].pop_front();
        home_serve(m);
      end
    endfunction

    function void release_homes();
      longint lines [$];
      home_stall = 1'b0;
      foreach (home_queue[l]) begin
        lines.push_back(l);
      end
      foreach (lines[i]) begin
        if (!home_busy.exists(lines[i])) begin
          home_release(lines[i]);
        end
      end
    endfunction

    function void send_inv(longint line, logic [4:0] home);
      message_t m;
      int       request;
      m      = '{default: '0};
      m.kind = MSG_INV;
      m.dst  = our_cluster;
      m.src  = home;
      m.addr = line_address(line);
      // an engine entry id is {home slice, entry}
      do begin
        m.id    = 6'($urandom_range(7));
        m.slice = m.id[2:1];
        request = int'(home) * 256 + int'(m.slice) * 64 + int'(m.id);
      end while (inv_record.exists(request));
      inv_record[request] = m;
      inv_sent[request]   = 1'b0;
      inv_acked[request]  = 1'b0;
      resident.delete(line);
      post(m, 0, 2);
    endfunction

    // remote write at the home
    function bit home_write(logic [39:0] addr, logic [63:0] wdata, logic [7:0] be);
      longint line;
      longint key;
      int     version;
      bit     discarded;
      line = line_key(addr);
      key  = word_key(addr);
      if (home_busy.exists(line) || remote_busy.exists(key) || home_stall) begin
        return 1'b0;
      end
      version = write_word(key, wdata, be, AGENT_HOME_WRITER, discarded);
      if (discarded) begin
        return 1'b1;
      end
      image[key] = '{value: history[key][version].value, poison: 1'b0};
      if (home_our_copy.exists(line)) begin
        home_our_copy.delete(line);
        home_busy[line]          = 1'b1;
        home_remote_write[line]  = 1'b1;
        home_write_key[line]     = key;
        home_write_version[line] = version;
        remote_busy[key]         = 1'b1;
        send_inv(line, addr[18:14]);
      end else begin
        commit(key, version, now);
      end
      return 1'b1;
    endfunction

    // Inv from a stale sharer bit
    function bit home_probe(logic [39:0] addr);
      longint line;
      line = line_key(addr);
      if (home_busy.exists(line) || home_stall) begin
        return 1'b0;
      end
      home_our_copy.delete(line);
      home_busy[line]         = 1'b1;
      home_remote_write[line] = 1'b0;
      send_inv(line, addr[18:14]);
      return 1'b1;
    endfunction

    // ========================================================================
    // Simulated clusters asking for home lines
    // ========================================================================
    function bit cluster_request(int cluster, logic [39:0] addr, bit write, logic [63:0] wdata, logic [7:0] be);
      message_t m;
      longint   line;
      longint   key;
      int       request;
      int       version;
      bit       discarded;
      line = line_key(addr);
      key  = word_key(addr);
      if ((cluster == int'(our_cluster)) || agent_pending.exists(line * 32 + longint'(cluster))) begin
        return 1'b0;
      end
      if (write && remote_busy.exists(key)) begin
        return 1'b0;
      end
      m      = '{default: '0};
      m.kind = write ? MSG_WRITE_REQ : MSG_GETS;
      m.dst  = our_cluster;
      m.src  = 5'(cluster);
      m.addr = write ? {addr[39:3], 3'b0} : {addr[39:6], 6'b0};
      m.wdata = wdata;
      m.be    = be;
      // a fill slot id is {owner slice, local slot}
      do begin
        m.id    = 6'($urandom_range(63));
        m.slice = m.id[5:4];
        request = cluster * 256 + int'(m.slice) * 64 + int'(m.id);
      end while (agent_message.exists(request));
      version   = -1;
      discarded = 1'b0;
      if (write) begin
        version = write_word(key, wdata, be, AGENT_CLUSTER_BASE + cluster, discarded);
        write_opened(line);
        if (!discarded) begin
          remote_busy[key] = 1'b1;
        end
      end
      agent_message[request]   = m;
      agent_sent[request]      = -1;
      agent_answered[request]  = 1'b0;
      agent_marked[request]    = 1'b0;
      agent_version[request]   = version;
      agent_discarded[request] = discarded;
      agent_pending[line * 32 + longint'(cluster)] = request;
      line_requests[line] = line_requests.exists(line) ? line_requests[line] + 1 : 1;
      m.cycle = now;
      outbox.push_back(m);
      return 1'b1;
    endfunction

    // ========================================================================
    // Messages as they enter the block
    // ========================================================================
    function void sent_to_dut(message_t m);
      longint line;
      longint copy;
      int     request;
      progress();
      if (verbose) begin
        $display("%0d: block got %s", now, describe(m));
      end
      case (m.kind)
        MSG_GETS, MSG_WRITE_REQ: begin
          request = int'(m.src) * 256 + int'(m.slice) * 64 + int'(m.id);
          if (agent_sent.exists(request)) begin
            agent_sent[request] = now;
          end
        end

        MSG_CONFIG: begin
          config_arrived = now;
        end

        MSG_INV: begin
          request = int'(m.src) * 256 + int'(m.slice) * 64 + int'(m.id);
          if (inv_sent.exists(request)) begin
            inv_sent[request] = 1'b1;
          end
        end

        MSG_INV_ACK: begin
          copy = line_key(m.addr) * 32 + longint'(m.src);
          if (acks_in_flight.exists(copy)) begin
            acks_in_flight[copy]--;
            if (acks_in_flight[copy] == 0) begin
              acks_in_flight.delete(copy);
              if (copy_state.exists(copy) && (copy_state[copy] == 2)) begin
                copy_state.delete(copy);
              end
            end
          end
          if (dut_inv_count.exists(int'(m.id))) begin
            dut_inv_count[int'(m.id)]--;
          end
        end

        MSG_DATA, MSG_MEM_DATA, MSG_WRITE_ACK, MSG_MEM_WRITE_ACK: begin
          if (!open_id_line.exists(int'(m.id))) begin
            fail($sformatf("bench: %s to the block matches no open request", describe(m)));
          end else begin
            line = open_id_line[int'(m.id)];
            open_id_line.delete(int'(m.id));
            dut_open.delete(line);
          end
        end

        default: begin
        end
      endcase
    endfunction

    // ========================================================================
    // Reset of the block
    // ========================================================================
    // Open transactions with this cluster end. Memory and the remote homes
    // keep what reached them, and every word restarts from that value.
    function void apply_lost_write(message_t m);
      stored_word_t w;
      longint       key;
      key = word_key(m.addr);
      w   = image_of(key);
      if (!(w.poison && (m.be != 8'hff))) begin
        image[key] = '{value: merge_word(w.poison ? 64'h0 : w.value, m.wdata, m.be), poison: 1'b0};
      end
    endfunction

    function void reset_state();
      version_t v;
      stored_word_t w;
      foreach (home_our_write_waiting[line]) begin
        if (home_our_write_waiting[line]) begin
          apply_lost_write(home_our_write[line]);
        end
      end
      foreach (home_queue[line]) begin
        foreach (home_queue[line][i]) begin
          if (home_queue[line][i].kind == MSG_WRITE_REQ) begin
            apply_lost_write(home_queue[line][i]);
          end
        end
      end
      foreach (history[key]) begin
        w           = image_of(key);
        v.value     = w.value;
        v.poison    = w.poison;
        v.created   = -1;
        v.committed = -1;
        v.writer    = AGENT_SYSTEM;
        history[key].delete();
        history[key].push_back(v);
      end
      written.delete();
      open_writes.delete();
      remote_busy.delete();
      copy_state.delete();
      copy_seen.delete();
      acks_in_flight.delete();
      sharer_possible.delete();
      agent_pending.delete();
      line_requests.delete();
      agent_message.delete();
      agent_sent.delete();
      agent_answered.delete();
      agent_marked.delete();
      agent_version.delete();
      agent_discarded.delete();
      agent_seen.delete();
      dut_open.delete();
      open_id_line.delete();
      dut_inv_line.delete();
      dut_inv_count.delete();
      home_our_copy.delete();
      home_busy.delete();
      home_remote_write.delete();
      home_write_key.delete();
      home_write_version.delete();
      home_our_write_waiting.delete();
      home_our_write.delete();
      home_queue.delete();
      inv_record.delete();
      inv_sent.delete();
      inv_acked.delete();
      port_lines.delete();
      forward_key.delete();
      forward_data.delete();
      forward_be.delete();
      resident.delete();
      miss_expected.delete();
      upset.delete();
      outbox.delete();
      config_open = 1'b0;
      rotation    = 2'd0;
    endfunction

    // ========================================================================
    // Idle
    // ========================================================================
    function bit agents_idle();
      int queued;
      queued = 0;
      foreach (home_queue[l]) begin
        queued += home_queue[l].size();
      end
      return (agent_message.size() == 0) && (dut_open.size() == 0) && (home_busy.size() == 0) && (queued == 0) &&
             (outbox.size() == 0) && !config_open && (inv_record.size() == 0) && (acks_in_flight.size() == 0);
    endfunction

    function string busy_reason();
      int queued;
      queued = 0;
      foreach (home_queue[l]) begin
        queued += home_queue[l].size();
      end
      return $sformatf("cluster requests %0d, block requests %0d, busy homes %0d, queued at homes %0d, outbox %0d, config %0d, Inv to block %0d, InvAcks %0d",
                       agent_message.size(), dut_open.size(), home_busy.size(), queued, outbox.size(), config_open,
                       inv_record.size(), acks_in_flight.size());
    endfunction

  endclass

endpackage
