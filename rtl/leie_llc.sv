// ============================================================================
// leie_llc.sv - Leie-LLC top level with four slices
// ============================================================================

module leie_llc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   strap_cluster_id,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // cluster port 0
  input  logic         cl0_req_valid,
  output logic         cl0_req_ready,
  input  logic [39:0]  cl0_req_addr,
  input  logic [1:0]   cl0_req_op,
  input  logic [63:0]  cl0_req_wdata,
  input  logic [7:0]   cl0_req_be,
  input  logic [5:0]   cl0_req_tag,
  output logic         cl0_rsp_valid,
  input  logic         cl0_rsp_ready,
  output logic [255:0] cl0_rsp_data,
  output logic [5:0]   cl0_rsp_tag,
  output logic         cl0_rsp_last,
  output logic [1:0]   cl0_rsp_status,

  // cluster port 1
  input  logic         cl1_req_valid,
  output logic         cl1_req_ready,
  input  logic [39:0]  cl1_req_addr,
  input  logic [1:0]   cl1_req_op,
  input  logic [63:0]  cl1_req_wdata,
  input  logic [7:0]   cl1_req_be,
  input  logic [5:0]   cl1_req_tag,
  output logic         cl1_rsp_valid,
  input  logic         cl1_rsp_ready,
  output logic [255:0] cl1_rsp_data,
  output logic [5:0]   cl1_rsp_tag,
  output logic         cl1_rsp_last,
  output logic [1:0]   cl1_rsp_status,

  // cluster port 2
  input  logic         cl2_req_valid,
  output logic         cl2_req_ready,
  input  logic [39:0]  cl2_req_addr,
  input  logic [1:0]   cl2_req_op,
  input  logic [63:0]  cl2_req_wdata,
  input  logic [7:0]   cl2_req_be,
  input  logic [5:0]   cl2_req_tag,
  output logic         cl2_rsp_valid,
  input  logic         cl2_rsp_ready,
  output logic [255:0] cl2_rsp_data,
  output logic [5:0]   cl2_rsp_tag,
  output logic         cl2_rsp_last,
  output logic [1:0]   cl2_rsp_status,

  // cluster port 3
  input  logic         cl3_req_valid,
  output logic         cl3_req_ready,
  input  logic [39:0]  cl3_req_addr,
  input  logic [1:0]   cl3_req_op,
  input  logic [63:0]  cl3_req_wdata,
  input  logic [7:0]   cl3_req_be,
  input  logic [5:0]   cl3_req_tag,
  output logic         cl3_rsp_valid,
  input  logic         cl3_rsp_ready,
  output logic [255:0] cl3_rsp_data,
  output logic [5:0]   cl3_rsp_tag,
  output logic         cl3_rsp_last,
  output logic [1:0]   cl3_rsp_status,

  // mesh link
  output logic         mesh_out_valid,
  output logic [287:0] mesh_out_flit,
  input  logic [2:0]   mesh_out_credit,
  input  logic         mesh_in_valid,
  input  logic [287:0] mesh_in_flit,
  output logic [2:0]   mesh_in_credit
);

  // ==========================================================================
  // Reset and strap
  // ==========================================================================
  // The pin is registered twice for the top and once more for each slice.
  // Handshake outputs are cleared by the pin itself, so that they fall one
  // cycle after it while the pipeline is still catching up.
  logic       reset_pin_q;
  logic       top_rst_n;
  logic [3:0] slice_rst_n;
  logic [4:0] cluster_id;

  always_ff @(posedge clk) begin
    reset_pin_q <= rst_n;
    top_rst_n   <= reset_pin_q;
    cluster_id  <= strap_cluster_id;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= top_rst_n;
    end
  end

  // the flow stitches the chains
  assign scan_out = '0;

  // ==========================================================================
  // Signals between units
  // ==========================================================================
  // settings and walks
  logic              accept_enable;
  logic [1:0]        rot_id;
  logic [3:0]        cfg_way_disable;
  logic              cfg_repl_enable;
  logic              walk_start;
  logic              walk_inval_replicas;
  logic [3:0]        walk_evict_ways;
  logic [3:0]        walk_done;
  logic [3:0]        local_idle;
  logic [3:0]        init_done;

  // port queues and response registers
  logic [3:0]        head_valid;
  logic [3:0][39:0]  head_addr;
  logic [3:0][1:0]   head_op;
  logic [3:0][63:0]  head_wdata;
  logic [3:0][7:0]   head_be;
  logic [3:0][5:0]   head_tag;
  logic [3:0]        head_pop;
  logic [3:0]        offer_valid;
  logic [3:0][255:0] offer_data;
  logic [3:0][5:0]   offer_tag;
  logic [3:0]        offer_last;
  logic [3:0][1:0]   offer_status;
  logic [3:0]        offer_open;
  logic [3:0]        port_idle;

  // local requests
  logic [3:0]        lreq_valid;
  logic [3:0][39:0]  lreq_addr;
  logic [3:0][1:0]   lreq_op;
  logic [3:0][63:0]  lreq_wdata;
  logic [3:0][7:0]   lreq_be;
  logic [3:0][5:0]   lreq_tag;
  logic [3:0][1:0]   lreq_port;
  logic [3:0]        lreq_home;
  logic [3:0]        lreq_credit;

  // mesh requests, Inv and responses to the slices
  logic [3:0]        mreq_valid;
  logic              mreq_write;
  logic [39:0]       mreq_addr;
  logic [63:0]       mreq_wdata;
  logic [7:0]        mreq_be;
  logic [4:0]        mreq_src;
  logic [5:0]        mreq_id;
  logic [3:0]        mreq_credit;
  logic [3:0]        inv_valid;
  logic [39:0]       inv_addr;
  logic [4:0]        inv_src;
  logic [5:0]        inv_id;
  logic [3:0]        inv_credit;
  logic [3:0]        mresp_valid;
  logic [1:0]        mresp_kind;
  logic [3:0]        mresp_slot;
  logic [1:0]        mresp_poison;

  // fill reads
  logic [3:0]        fbrd_valid;
  logic [3:0][5:0]   fbrd_slot;
  logic [255:0]      fb_data;
  logic [3:0]        fb_data_valid;
  logic              fb_data_beat;

  // slice responses
  logic [3:0]        sresp_valid;
  logic [3:0][2:0]   sresp_dest;
  logic [3:0][5:0]   sresp_slot;
  logic [3:0][255:0] sresp_data;
  logic [3:0]        sresp_beat;
  logic [3:0]        sresp_last;
  logic [3:0][5:0]   sresp_tag;
  logic [3:0][1:0]   sresp_status;
  logic [3:0]        sresp_credit;

  // slice messages
  logic [3:0]        smsg_valid;
  logic [3:0][3:0]   smsg_type;
  logic [3:0][4:0]   smsg_dst;
  logic [3:0][5:0]   smsg_id;
  logic [3:0][5:0]   smsg_slot;
  logic [3:0][39:0]  slice_smsg_addr;
  logic [3:0][39:0]  smsg_addr;
  logic [3:0][63:0]  smsg_wdata;
  logic [3:0][7:0]   smsg_be;
  logic [3:0][1:0]   smsg_poison;
  logic [3:0][2:0]   smsg_credit;
  logic [3:0]        ofree_valid;
  logic [3:0][1:0]   ofree_slot;

  // upgrades
  logic [3:0]        upg_valid;
  logic [3:0]        upg_entry;
  logic [3:0][31:0]  upg_vector;
  logic [3:0][39:0]  slice_upg_addr;
  logic [3:0][39:0]  upg_addr;
  logic [3:0][1:0]   upg_done;

  // fill buffer
  logic              send_read;
  logic [5:0]        send_read_slot;
  logic [255:0]      half_0_data;
  logic [255:0]      half_1_data;
  logic              arrival_write;
  logic              arrival_half;
  logic [5:0]        arrival_slot;
  logic [255:0]      arrival_data;
  logic              line_read_block;
  logic [3:0]        line_write_valid;
  logic [3:0]        line_write_half;
  logic [3:0][5:0]   line_write_slot;
  logic [3:0][255:0] line_write_data;
  logic [3:0]        line_write_grant;

  // invalidation engine and configuration
  logic              inv_request;
  logic [4:0]        inv_target;
  logic [2:0]        inv_entry;
  logic [39:0]       inv_flit_addr;
  logic              inv_grant;
  logic              ack_valid;
  logic [2:0]        ack_entry;
  logic [7:0]        open_entries;
  logic [7:0]        closed_entries;
  logic              config_valid;
  logic [7:0]        config_fields;
  logic [4:0]        config_src;
  logic [5:0]        config_id;
  logic              config_full;
  logic              config_ack_request;
  logic [4:0]        config_ack_dst;
  logic [5:0]        config_ack_id;
  logic              config_ack_grant;

  // ==========================================================================
  // Cluster ports
  // ==========================================================================
  leie_cluster_port u_port_0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .req_valid     (cl0_req_valid),
    .req_ready     (cl0_req_ready),
    .req_addr      (cl0_req_addr),
    .req_op        (cl0_req_op),
    .req_wdata     (cl0_req_wdata),
    .req_be        (cl0_req_be),
    .req_tag       (cl0_req_tag),
    .head_valid    (head_valid[0]),
    .head_addr     (head_addr[0]),
    .head_op       (head_op[0]),
    .head_wdata    (head_wdata[0]),
    .head_be       (head_be[0]),
    .head_tag      (head_tag[0]),
    .head_pop      (head_pop[0]),
    .offer_valid   (offer_valid[0]),
    .offer_data    (offer_data[0]),
    .offer_tag     (offer_tag[0]),
    .offer_last    (offer_last[0]),
    .offer_status  (offer_status[0]),
    .offer_open    (offer_open[0]),
    .rsp_valid     (cl0_rsp_valid),
    .rsp_ready     (cl0_rsp_ready),
    .rsp_data      (cl0_rsp_data),
    .rsp_tag       (cl0_rsp_tag),
    .rsp_last      (cl0_rsp_last),
    .rsp_status    (cl0_rsp_status),
    .idle          (port_idle[0])
  );

  leie_cluster_port u_port_1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .req_valid     (cl1_req_valid),
    .req_ready     (cl1_req_ready),
    .req_addr      (cl1_req_addr),
    .req_op        (cl1_req_op),
    .req_wdata     (cl1_req_wdata),
    .req_be        (cl1_req_be),
    .req_tag       (cl1_req_tag),
    .head_valid    (head_valid[1]),
    .head_addr     (head_addr[1]),
    .head_op       (head_op[1]),
    .head_wdata    (head_wdata[1]),
    .head_be       (head_be[1]),
    .head_tag      (head_tag[1]),
    .head_pop      (head_pop[1]),
    .offer_valid   (offer_valid[1]),
    .offer_data    (offer_data[1]),
    .offer_tag     (offer_tag[1]),
    .offer_last    (offer_last[1]),
    .offer_status  (offer_status[1]),
    .offer_open    (offer_open[1]),
    .rsp_valid     (cl1_rsp_valid),
    .rsp_ready     (cl1_rsp_ready),
    .rsp_data      (cl1_rsp_data),
    .rsp_tag       (cl1_rsp_tag),
    .rsp_last      (cl1_rsp_last),
    .rsp_status    (cl1_rsp_status),
    .idle          (port_idle[1])
  );

  leie_cluster_port u_port_2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .req_valid     (cl2_req_valid),
    .req_ready     (cl2_req_ready),
    .req_addr      (cl2_req_addr),
    .req_op        (cl2_req_op),
    .req_wdata     (cl2_req_wdata),
    .req_be        (cl2_req_be),
    .req_tag       (cl2_req_tag),
    .head_valid    (head_valid[2]),
    .head_addr     (head_addr[2]),
    .head_op       (head_op[2]),
    .head_wdata    (head_wdata[2]),
    .head_be       (head_be[2]),
    .head_tag      (head_tag[2]),
    .head_pop      (head_pop[2]),
    .offer_valid   (offer_valid[2]),
    .offer_data    (offer_data[2]),
    .offer_tag     (offer_tag[2]),
    .offer_last    (offer_last[2]),
    .offer_status  (offer_status[2]),
    .offer_open    (offer_open[2]),
    .rsp_valid     (cl2_rsp_valid),
    .rsp_ready     (cl2_rsp_ready),
    .rsp_data      (cl2_rsp_data),
    .rsp_tag       (cl2_rsp_tag),
    .rsp_last      (cl2_rsp_last),
    .rsp_status    (cl2_rsp_status),
    .idle          (port_idle[2])
  );

  leie_cluster_port u_port_3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .req_valid     (cl3_req_valid),
    .req_ready     (cl3_req_ready),
    .req_addr      (cl3_req_addr),
    .req_op        (cl3_req_op),
    .req_wdata     (cl3_req_wdata),
    .req_be        (cl3_req_be),
    .req_tag       (cl3_req_tag),
    .head_valid    (head_valid[3]),
    .head_addr     (head_addr[3]),
    .head_op       (head_op[3]),
    .head_wdata    (head_wdata[3]),
    .head_be       (head_be[3]),
    .head_tag      (head_tag[3]),
    .head_pop      (head_pop[3]),
    .offer_valid   (offer_valid[3]),
    .offer_data    (offer_data[3]),
    .offer_tag     (offer_tag[3]),
    .offer_last    (offer_last[3]),
    .offer_status  (offer_status[3]),
    .offer_open    (offer_open[3]),
    .rsp_valid     (cl3_rsp_valid),
    .rsp_ready     (cl3_rsp_ready),
    .rsp_data      (cl3_rsp_data),
    .rsp_tag       (cl3_rsp_tag),
    .rsp_last      (cl3_rsp_last),
    .rsp_status    (cl3_rsp_status),
    .idle          (port_idle[3])
  );

  // ==========================================================================
  // Request crossbar
  // ==========================================================================
  leie_request_xbar u_request_xbar (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .cluster_id  (cluster_id),
    .rot_id      (rot_id),
    .head_valid  (head_valid),
    .head_addr   (head_addr),
    .head_op     (head_op),
    .head_wdata  (head_wdata),
    .head_be     (head_be),
    .head_tag    (head_tag),
    .head_pop    (head_pop),
    .lreq_valid  (lreq_valid),
    .lreq_addr   (lreq_addr),
    .lreq_op     (lreq_op),
    .lreq_wdata  (lreq_wdata),
    .lreq_be     (lreq_be),
    .lreq_tag    (lreq_tag),
    .lreq_port   (lreq_port),
    .lreq_home   (lreq_home),
    .lreq_credit (lreq_credit)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // Upgrade addresses are line addresses and message addresses word
  // addresses, so their low bits are constant in the slice netlist and have
  // no arc in its timing view. They are tied here rather than registered.
  for (genvar s = 0; s < 4; s++) begin : g_aligned
    assign upg_addr[s]  = {slice_upg_addr[s][39:6], 6'd0};
    assign smsg_addr[s] = {slice_smsg_addr[s][39:3], 3'd0};
  end

  leie_slice u_slice_0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (),
    .cluster_id          (cluster_id),
    .cfg_way_disable     (cfg_way_disable),
    .cfg_repl_enable     (cfg_repl_enable),
    .walk_start          (walk_start),
    .walk_inval_replicas (walk_inval_replicas),
    .walk_evict_ways     (walk_evict_ways),
    .walk_done           (walk_done[0]),
    .local_idle          (local_idle[0]),
    .init_done           (init_done[0]),
    .lreq_valid          (lreq_valid[0]),
    .lreq_addr           (lreq_addr[0]),
    .lreq_op             (lreq_op[0]),
    .lreq_wdata          (lreq_wdata[0]),
    .lreq_be             (lreq_be[0]),
    .lreq_tag            (lreq_tag[0]),
    .lreq_port           (lreq_port[0]),
    .lreq_home           (lreq_home[0]),
    .lreq_credit         (lreq_credit[0]),
    .mreq_valid          (mreq_valid[0]),
    .mreq_write          (mreq_write),
    .mreq_addr           (mreq_addr),
    .mreq_wdata          (mreq_wdata),
    .mreq_be             (mreq_be),
    .mreq_src            (mreq_src),
    .mreq_id             (mreq_id),
    .mreq_credit         (mreq_credit[0]),
    .inv_valid           (inv_valid[0]),
    .inv_addr            (inv_addr),
    .inv_src             (inv_src),
    .inv_id              (inv_id),
    .inv_credit          (inv_credit[0]),
    .mresp_valid         (mresp_valid[0]),
    .mresp_kind          (mresp_kind),
    .mresp_slot          (mresp_slot),
    .mresp_poison        (mresp_poison),
    .fbrd_valid          (fbrd_valid[0]),
    .fbrd_slot           (fbrd_slot[0]),
    .fb_data             (fb_data),
    .fb_data_valid       (fb_data_valid[0]),
    .fb_data_beat        (fb_data_beat),
    .sresp_valid         (sresp_valid[0]),
    .sresp_dest          (sresp_dest[0]),
    .sresp_slot          (sresp_slot[0]),
    .sresp_data          (sresp_data[0]),
    .sresp_beat          (sresp_beat[0]),
    .sresp_last          (sresp_last[0]),
    .sresp_tag           (sresp_tag[0]),
    .sresp_status        (sresp_status[0]),
    .sresp_credit        (sresp_credit[0]),
    .smsg_valid          (smsg_valid[0]),
    .smsg_type           (smsg_type[0]),
    .smsg_dst            (smsg_dst[0]),
    .smsg_id             (smsg_id[0]),
    .smsg_slot           (smsg_slot[0]),
    .smsg_addr           (slice_smsg_addr[0]),
    .smsg_wdata          (smsg_wdata[0]),
    .smsg_be             (smsg_be[0]),
    .smsg_poison         (smsg_poison[0]),
    .smsg_credit         (smsg_credit[0]),
    .ofree_valid         (ofree_valid[0]),
    .ofree_slot          (ofree_slot[0]),
    .upg_valid           (upg_valid[0]),
    .upg_entry           (upg_entry[0]),
    .upg_vector          (upg_vector[0]),
    .upg_addr            (slice_upg_addr[0]),
    .upg_done            (upg_done[0])
  );

  leie_slice u_slice_1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (),
    .cluster_id          (cluster_id),
    .cfg_way_disable     (cfg_way_disable),
    .cfg_repl_enable     (cfg_repl_enable),
    .walk_start          (walk_start),
    .walk_inval_replicas (walk_inval_replicas),
    .walk_evict_ways     (walk_evict_ways),
    .walk_done           (walk_done[1]),
    .local_idle          (local_idle[1]),
    .init_done           (init_done[1]),
    .lreq_valid          (lreq_valid[1]),
    .lreq_addr           (lreq_addr[1]),
    .lreq_op             (lreq_op[1]),
    .lreq_wdata          (lreq_wdata[1]),
    .lreq_be             (lreq_be[1]),
    .lreq_tag            (lreq_tag[1]),
    .lreq_port           (lreq_port[1]),
    .lreq_home           (lreq_home[1]),
    .lreq_credit         (lreq_credit[1]),
    .mreq_valid          (mreq_valid[1]),
    .mreq_write          (mreq_write),
    .mreq_addr           (mreq_addr),
    .mreq_wdata          (mreq_wdata),
    .mreq_be             (mreq_be),
    .mreq_src            (mreq_src),
    .mreq_id             (mreq_id),
    .mreq_credit         (mreq_credit[1]),
    .inv_valid           (inv_valid[1]),
    .inv_addr            (inv_addr),
    .inv_src             (inv_src),
    .inv_id              (inv_id),
    .inv_credit          (inv_credit[1]),
    .mresp_valid         (mresp_valid[1]),
    .mresp_kind          (mresp_kind),
    .mresp_slot          (mresp_slot),
    .mresp_poison        (mresp_poison),
    .fbrd_valid          (fbrd_valid[1]),
    .fbrd_slot           (fbrd_slot[1]),
    .fb_data             (fb_data),
    .fb_data_valid       (fb_data_valid[1]),
    .fb_data_beat        (fb_data_beat),
    .sresp_valid         (sresp_valid[1]),
    .sresp_dest          (sresp_dest[1]),
    .sresp_slot          (sresp_slot[1]),
    .sresp_data          (sresp_data[1]),
    .sresp_beat          (sresp_beat[1]),
    .sresp_last          (sresp_last[1]),
    .sresp_tag           (sresp_tag[1]),
    .sresp_status        (sresp_status[1]),
    .sresp_credit        (sresp_credit[1]),
    .smsg_valid          (smsg_valid[1]),
    .smsg_type           (smsg_type[1]),
    .smsg_dst            (smsg_dst[1]),
    .smsg_id             (smsg_id[1]),
    .smsg_slot           (smsg_slot[1]),
    .smsg_addr           (slice_smsg_addr[1]),
    .smsg_wdata          (smsg_wdata[1]),
    .smsg_be             (smsg_be[1]),
    .smsg_poison         (smsg_poison[1]),
    .smsg_credit         (smsg_credit[1]),
    .ofree_valid         (ofree_valid[1]),
    .ofree_slot          (ofree_slot[1]),
    .upg_valid           (upg_valid[1]),
    .upg_entry           (upg_entry[1]),
    .upg_vector          (upg_vector[1]),
    .upg_addr            (slice_upg_addr[1]),
    .upg_done            (upg_done[1])
  );

  leie_slice u_slice_2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (),
    .cluster_id          (cluster_id),
    .cfg_way_disable     (cfg_way_disable),
    .cfg_repl_enable     (cfg_repl_enable),
    .walk_start          (walk_start),
    .walk_inval_replicas (walk_inval_replicas),
    .walk_evict_ways     (walk_evict_ways),
    .walk_done           (walk_done[2]),
    .local_idle          (local_idle[2]),
    .init_done           (init_done[2]),
    .lreq_valid          (lreq_valid[2]),
    .lreq_addr           (lreq_addr[2]),
    .lreq_op             (lreq_op[2]),
    .lreq_wdata          (lreq_wdata[2]),
    .lreq_be             (lreq_be[2]),
    .lreq_tag            (lreq_tag[2]),
    .lreq_port           (lreq_port[2]),
    .lreq_home           (lreq_home[2]),
    .lreq_credit         (lreq_credit[2]),
    .mreq_valid          (mreq_valid[2]),
    .mreq_write          (mreq_write),
    .mreq_addr           (mreq_addr),
    .mreq_wdata          (mreq_wdata),
    .mreq_be             (mreq_be),
    .mreq_src            (mreq_src),
    .mreq_id             (mreq_id),
    .mreq_credit         (mreq_credit[2]),
    .inv_valid           (inv_valid[2]),
    .inv_addr            (inv_addr),
    .inv_src             (inv_src),
    .inv_id              (inv_id),
    .inv_credit          (inv_credit[2]),
    .mresp_valid         (mresp_valid[2]),
    .mresp_kind          (mresp_kind),
    .mresp_slot          (mresp_slot),
    .mresp_poison        (mresp_poison),
    .fbrd_valid          (fbrd_valid[2]),
    .fbrd_slot           (fbrd_slot[2]),
    .fb_data             (fb_data),
    .fb_data_valid       (fb_data_valid[2]),
    .fb_data_beat        (fb_data_beat),
    .sresp_valid         (sresp_valid[2]),
    .sresp_dest          (sresp_dest[2]),
    .sresp_slot          (sresp_slot[2]),
    .sresp_data          (sresp_data[2]),
    .sresp_beat          (sresp_beat[2]),
    .sresp_last          (sresp_last[2]),
    .sresp_tag           (sresp_tag[2]),
    .sresp_status        (sresp_status[2]),
    .sresp_credit        (sresp_credit[2]),
    .smsg_valid          (smsg_valid[2]),
    .smsg_type           (smsg_type[2]),
    .smsg_dst            (smsg_dst[2]),
    .smsg_id             (smsg_id[2]),
    .smsg_slot           (smsg_slot[2]),
    .smsg_addr           (slice_smsg_addr[2]),
    .smsg_wdata          (smsg_wdata[2]),
    .smsg_be             (smsg_be[2]),
    .smsg_poison         (smsg_poison[2]),
    .smsg_credit         (smsg_credit[2]),
    .ofree_valid         (ofree_valid[2]),
    .ofree_slot          (ofree_slot[2]),
    .upg_valid           (upg_valid[2]),
    .upg_entry           (upg_entry[2]),
    .upg_vector          (upg_vector[2]),
    .upg_addr            (slice_upg_addr[2]),
    .upg_done            (upg_done[2])
  );

  leie_slice u_slice_3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (),
    .cluster_id          (cluster_id),
    .cfg_way_disable     (cfg_way_disable),
    .cfg_repl_enable     (cfg_repl_enable),
    .walk_start          (walk_start),
    .walk_inval_replicas (walk_inval_replicas),
    .walk_evict_ways     (walk_evict_ways),
    .walk_done           (walk_done[3]),
    .local_idle          (local_idle[3]),
    .init_done           (init_done[3]),
    .lreq_valid          (lreq_valid[3]),
    .lreq_addr           (lreq_addr[3]),
    .lreq_op             (lreq_op[3]),
    .lreq_wdata          (lreq_wdata[3]),
    .lreq_be             (lreq_be[3]),
    .lreq_tag            (lreq_tag[3]),
    .lreq_port           (lreq_port[3]),
    .lreq_home           (lreq_home[3]),
    .lreq_credit         (lreq_credit[3]),
    .mreq_valid          (mreq_valid[3]),
    .mreq_write          (mreq_write),
    .mreq_addr           (mreq_addr),
    .mreq_wdata          (mreq_wdata),
    .mreq_be             (mreq_be),
    .mreq_src            (mreq_src),
    .mreq_id             (mreq_id),
    .mreq_credit         (mreq_credit[3]),
    .inv_valid           (inv_valid[3]),
    .inv_addr            (inv_addr),
    .inv_src             (inv_src),
    .inv_id              (inv_id),
    .inv_credit          (inv_credit[3]),
    .mresp_valid         (mresp_valid[3]),
    .mresp_kind          (mresp_kind),
    .mresp_slot          (mresp_slot),
    .mresp_poison        (mresp_poison),
    .fbrd_valid          (fbrd_valid[3]),
    .fbrd_slot           (fbrd_slot[3]),
    .fb_data             (fb_data),
    .fb_data_valid       (fb_data_valid[3]),
    .fb_data_beat        (fb_data_beat),
    .sresp_valid         (sresp_valid[3]),
    .sresp_dest          (sresp_dest[3]),
    .sresp_slot          (sresp_slot[3]),
    .sresp_data          (sresp_data[3]),
    .sresp_beat          (sresp_beat[3]),
    .sresp_last          (sresp_last[3]),
    .sresp_tag           (sresp_tag[3]),
    .sresp_status        (sresp_status[3]),
    .sresp_credit        (sresp_credit[3]),
    .smsg_valid          (smsg_valid[3]),
    .smsg_type           (smsg_type[3]),
    .smsg_dst            (smsg_dst[3]),
    .smsg_id             (smsg_id[3]),
    .smsg_slot           (smsg_slot[3]),
    .smsg_addr           (slice_smsg_addr[3]),
    .smsg_wdata          (smsg_wdata[3]),
    .smsg_be             (smsg_be[3]),
    .smsg_poison         (smsg_poison[3]),
    .smsg_credit         (smsg_credit[3]),
    .ofree_valid         (ofree_valid[3]),
    .ofree_slot          (ofree_slot[3]),
    .upg_valid           (upg_valid[3]),
    .upg_entry           (upg_entry[3]),
    .upg_vector          (upg_vector[3]),
    .upg_addr            (slice_upg_addr[3]),
    .upg_done            (upg_done[3])
  );

  // ==========================================================================
  // Response crossbar
  // ==========================================================================
  leie_response_xbar u_response_xbar (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .sresp_valid      (sresp_valid),
    .sresp_dest       (sresp_dest),
    .sresp_slot       (sresp_slot),
    .sresp_data       (sresp_data),
    .sresp_beat       (sresp_beat),
    .sresp_last       (sresp_last),
    .sresp_tag        (sresp_tag),
    .sresp_status     (sresp_status),
    .sresp_credit     (sresp_credit),
    .offer_valid      (offer_valid),
    .offer_data       (offer_data),
    .offer_tag        (offer_tag),
    .offer_last       (offer_last),
    .offer_status     (offer_status),
    .offer_open       (offer_open),
    .line_write_valid (line_write_valid),
    .line_write_half  (line_write_half),
    .line_write_slot  (line_write_slot),
    .line_write_data  (line_write_data),
    .line_write_grant (line_write_grant)
  );

  // ==========================================================================
  // Fill buffer
  // ==========================================================================
  leie_fill_buffer u_fill_buffer (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .send_read        (send_read),
    .send_read_slot   (send_read_slot),
    .half_0_data      (half_0_data),
    .half_1_data      (half_1_data),
    .arrival_write    (arrival_write),
    .arrival_half     (arrival_half),
    .arrival_slot     (arrival_slot),
    .arrival_data     (arrival_data),
    .line_read_block  (line_read_block),
    .line_write_valid (line_write_valid),
    .line_write_half  (line_write_half),
    .line_write_slot  (line_write_slot),
    .line_write_data  (line_write_data),
    .line_write_grant (line_write_grant),
    .fbrd_valid       (fbrd_valid),
    .fbrd_slot        (fbrd_slot),
    .fb_data          (fb_data),
    .fb_data_valid    (fb_data_valid),
    .fb_data_beat     (fb_data_beat)
  );

  // ==========================================================================
  // Invalidation engine
  // ==========================================================================
  leie_inval_engine u_inval_engine (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .upg_valid      (upg_valid),
    .upg_entry      (upg_entry),
    .upg_vector     (upg_vector),
    .upg_addr       (upg_addr),
    .upg_done       (upg_done),
    .inv_request    (inv_request),
    .inv_target     (inv_target),
    .inv_entry      (inv_entry),
    .inv_addr       (inv_flit_addr),
    .inv_grant      (inv_grant),
    .ack_valid      (ack_valid),
    .ack_entry      (ack_entry),
    .open_entries   (open_entries),
    .closed_entries (closed_entries)
  );

  // ==========================================================================
  // Mesh interface
  // ==========================================================================
  leie_mesh_tx u_mesh_tx (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .pin_rst_n       (rst_n),
    .scan_en         (scan_en),
    .cluster_id      (cluster_id),
    .smsg_valid      (smsg_valid),
    .smsg_type       (smsg_type),
    .smsg_dst        (smsg_dst),
    .smsg_id         (smsg_id),
    .smsg_slot       (smsg_slot),
    .smsg_addr       (smsg_addr),
    .smsg_wdata      (smsg_wdata),
    .smsg_be         (smsg_be),
    .smsg_poison     (smsg_poison),
    .smsg_credit     (smsg_credit),
    .ofree_valid     (ofree_valid),
    .ofree_slot      (ofree_slot),
    .inv_request     (inv_request),
    .inv_target      (inv_target),
    .inv_entry       (inv_entry),
    .inv_addr        (inv_flit_addr),
    .inv_grant       (inv_grant),
    .ack_request     (config_ack_request),
    .ack_dst         (config_ack_dst),
    .ack_id          (config_ack_id),
    .ack_grant       (config_ack_grant),
    .send_read       (send_read),
    .send_read_slot  (send_read_slot),
    .line_read_block (line_read_block),
    .half_0_data     (half_0_data),
    .half_1_data     (half_1_data),
    .mesh_out_credit (mesh_out_credit),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_flit   (mesh_out_flit)
  );

  leie_mesh_rx u_mesh_rx (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .pin_rst_n       (rst_n),
    .scan_en         (scan_en),
    .rot_id          (rot_id),
    .mesh_in_valid   (mesh_in_valid),
    .mesh_in_flit    (mesh_in_flit),
    .mesh_in_credit  (mesh_in_credit),
    .mreq_valid      (mreq_valid),
    .mreq_write      (mreq_write),
    .mreq_addr       (mreq_addr),
    .mreq_wdata      (mreq_wdata),
    .mreq_be         (mreq_be),
    .mreq_src        (mreq_src),
    .mreq_id         (mreq_id),
    .mreq_credit     (mreq_credit),
    .inv_valid       (inv_valid),
    .inv_addr        (inv_addr),
    .inv_src         (inv_src),
    .inv_id          (inv_id),
    .inv_credit      (inv_credit),
    .mresp_valid     (mresp_valid),
    .mresp_kind      (mresp_kind),
    .mresp_slot      (mresp_slot),
    .mresp_poison    (mresp_poison),
    .arrival_write   (arrival_write),
    .arrival_half    (arrival_half),
    .arrival_slot    (arrival_slot),
    .arrival_data    (arrival_data),
    .line_read_block (line_read_block),
    .ack_valid       (ack_valid),
    .ack_entry       (ack_entry),
    .config_valid    (config_valid),
    .config_fields   (config_fields),
    .config_src      (config_src),
    .config_id       (config_id),
    .config_full     (config_full)
  );

  // ==========================================================================
  // Configuration decoder
  // ==========================================================================
  leie_config_decoder u_config_decoder (
    .clk                 (clk),
    .rst_n               (top_rst_n),
    .scan_en             (scan_en),
    .config_valid        (config_valid),
    .config_fields       (config_fields),
    .config_src          (config_src),
    .config_id           (config_id),
    .config_full         (config_full),
    .ports_idle          (port_idle == 4'hF),
    .local_idle          (local_idle),
    .init_done           (init_done),
    .walk_done           (walk_done),
    .open_entries        (open_entries),
    .closed_entries      (closed_entries),
    .accept_enable       (accept_enable),
    .rot_id              (rot_id),
    .cfg_way_disable     (cfg_way_disable),
    .cfg_repl_enable     (cfg_repl_enable),
    .walk_start          (walk_start),
    .walk_inval_replicas (walk_inval_replicas),
    .walk_evict_ways     (walk_evict_ways),
    .ack_request         (config_ack_request),
    .ack_dst             (config_ack_dst),
    .ack_id              (config_ack_id),
    .ack_grant           (config_ack_grant)
  );

endmodule
