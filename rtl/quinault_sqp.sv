// NVMe-oF send-queue capsule packer, top level
module quinault_sqp
  import sqp_pkg::*;
#(
  parameter int NUM_TAGS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         cmd_tvalid,
  output logic         cmd_tready,
  input  logic [511:0] cmd_tdata,
  input  logic [5:0]   cmd_tdest,

  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [63:0]  rdreq_addr,
  output logic [8:0]   rdreq_len,
  output logic [4:0]   rdreq_tag,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic [4:0]   cpl_tag,
  input  logic         cpl_last,
  input  logic         cpl_err,

  output logic         cap_tvalid,
  input  logic         cap_tready,
  output logic [511:0] cap_tdata,
  output logic [63:0]  cap_tkeep,
  output logic         cap_tlast,
  output logic [5:0]   cap_tdest,
  output logic [1:0]   cap_tuser,

  output logic         db_valid,
  input  logic         db_ready,
  output logic [5:0]   db_qp,
  output logic [3:0]   db_count
);

  localparam int NUM_SLOTS = NUM_TAGS / 2 + 4;

  logic reset;
  logic batch_release_valid;

  // Chains are stitched after placement
  assign scan_out = 16'h0000;

  sqp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Ingress
  logic              alloc_valid;
  logic [511:0]      alloc_entry;
  logic [QP_W-1:0]   alloc_qp;
  logic              ingress_valid;
  logic [NUM_SLOTS-1:0] ingress_select;
  logic [2:0]        ingress_kind;
  logic              ingress_keyed;
  logic [3:0]        ingress_code;
  logic [127:0]      ingress_sgl;
  logic              append_valid;
  logic [SLOT_W-1:0] append_slot;
  logic [QP_W-1:0]   append_qp;
  logic              walk_push_soon;
  logic              walk_push_valid;
  logic [SLOT_W-1:0] walk_push_slot;
  logic              walk_push_list;
  logic [LEN_W-1:0]  walk_push_threshold;
  logic              ingress_region_valid;
  logic [QP_W-1:0]   ingress_region_qp;
  logic [63:0]       ingress_region_address;
  logic [31:0]       ingress_region_length;
  logic              ctx_read_valid;
  logic [QP_W-1:0]   ctx_read_qp;
  logic              cfg_start_valid;
  logic [7:0]        cfg_operation;
  logic [15:0]       cfg_tag;
  logic [1:0]        cfg_index;
  logic [128:0]      cfg_payload;
  logic [QP_W-1:0]   cfg_qp;

  // Configuration
  logic              cfg_done;
  logic [LEN_W-1:0]  threshold;
  logic              ctx_busy;
  logic [NUM_QP-1:0] qp_enable;
  logic [15:0]       idle_timeout;
  logic              response_valid;
  logic [QP_W-1:0]   response_qp;
  logic [511:0]      response_beat;
  logic              region_cfg_enable;
  logic              region_cfg_write;
  logic [QP_W-1:0]   region_cfg_qp;
  logic [511:0]      region_cfg_data;
  logic              region_valid_write;
  logic [1:0]        region_valid_index;
  logic              region_valid_value;

  // Region match
  logic                region_result_hit;
  logic [31:0]         region_result_key;
  logic [511:0]        region_row;
  logic [NUM_QP*4-1:0] region_valid;

  // Slots
  logic                      free_any;
  logic [SLOT_W-1:0]         free_slot;
  logic                      slots_empty;
  logic [NUM_SLOTS-1:0]      slot_valid;
  logic [NUM_SLOTS-1:0]      slot_gen;
  logic [NUM_SLOTS-1:0]      slot_ready;
  logic [NUM_SLOTS-1:0]      slot_capsule;
  logic [NUM_SLOTS*QP_W-1:0] slot_qp;
  logic [511:0]              header_entry;
  logic [95:0]               sgl_read_data;
  logic [2:0]                release_kind;
  logic [3:0]                release_code;
  logic [3:0]                release_index;
  logic [LEN_W-1:0]          release_total;
  logic [4:0]                release_count;
  logic [RING_W-1:0]         release_ring;
  logic [TAG_W-1:0]          release_tag;
  logic [5:0]                release_offset;
  logic [8:0]                release_length;
  logic                      release_gen;

  // Scatter lists and walker
  logic                walker_soon;
  logic [NUM_SLOTS-1:0] sgl_read_select;
  logic                list_valid;
  logic [SLOT_W-1:0]   list_slot;
  logic                list_gen;
  logic [63:0]         list_address;
  logic [8:0]          list_length;
  logic [NUM_TAGS-1:0] list_discard;
  logic                copy_read_enable;
  logic [6:0]          copy_read_address;
  logic                walker_region_request;
  logic [QP_W-1:0]     walker_region_qp;
  logic [63:0]         walker_region_address;
  logic [31:0]         walker_region_length;
  logic                elem_valid;
  logic [SLOT_W-1:0]   elem_slot;
  logic                elem_gen;
  logic [63:0]         elem_address;
  logic [LEN_W-1:0]    elem_length;
  logic                elem_last;
  logic [NUM_SLOTS-1:0] walk_select;
  logic [2:0]          walk_kind;
  logic [3:0]          walk_code;
  logic [3:0]          walk_index;
  logic                walk_rewrite;
  logic [127:0]        walk_sgl;
  logic [LEN_W-1:0]    walk_total;
  logic [4:0]          walk_count;
  logic [RING_W-1:0]   walk_ring;
  logic                walk_ready;
  logic [127:0]        ring_data;

  // Fetch engine and tag table
  logic                       tag_work;
  logic                       elem_ready;
  logic                       list_ready;
  logic                       list_issue_valid;
  logic [TAG_W-1:0]           list_issue_tag;
  logic                       tag_alloc_valid;
  logic [NUM_TAGS-1:0]        tag_alloc_select;
  logic                       tag_taken_valid;
  logic [TAG_W-1:0]           tag_taken_tag;
  logic                       tag_issue_valid;
  logic [SLOT_W-1:0]          tag_issue_slot;
  logic                       tag_issue_gen;
  logic [TAG_W-1:0]           tag_issue_tag;
  logic                       tag_issue_first;
  logic                       tag_issue_last;
  logic [5:0]                 tag_issue_offset;
  logic [8:0]                 tag_issue_length;
  logic                       stop_ack_valid;
  logic [SLOT_W-1:0]          stop_ack_slot;
  logic                       stop_ack_gen;
  logic [NUM_SLOTS-1:0]       exception_select;
  logic [NUM_TAGS*SLOT_W-1:0] tag_owner;
  logic [NUM_TAGS-1:0]        tag_gen;
  logic [NUM_TAGS-1:0]        tag_list;
  logic [NUM_TAGS*6-1:0]      tag_offset;
  logic [NUM_TAGS*9-1:0]      tag_length;
  logic [NUM_TAGS*TAG_W-1:0]  tag_link;
  logic [NUM_TAGS-1:0]        tag_link_valid;
  logic [NUM_TAGS-1:0]        tag_discard;

  // Completions
  logic                rob_write_enable;
  logic [6:0]          rob_write_address;
  logic [511:0]        rob_write_data;
  logic                rob_write_last;
  logic [NUM_TAGS-1:0] tag_ended;
  logic [NUM_TAGS-1:0] tag_error;
  logic                data_end_valid;
  logic [SLOT_W-1:0]   data_end_slot;
  logic                data_end_gen;
  logic                data_fail_valid;
  logic [SLOT_W-1:0]   data_fail_slot;
  logic                data_fail_gen;

  // Reorder buffer
  logic [511:0] rob_data;

  // Release engine
  logic              release_valid;
  logic [NUM_SLOTS-1:0] release_select;
  logic [QP_W-1:0]   release_qp;
  logic              release_capsule;
  logic              free_valid;
  logic [TAG_W-1:0]  free_tag;
  logic              kill_valid;
  logic [SLOT_W-1:0] kill_slot;
  logic              kill_gen;
  logic              rob_read_owned;
  logic [6:0]        rob_read_address;
  logic              ring_read_enable;
  logic [RING_W-1:0] ring_read_address;
  logic              ring_free_valid;
  logic [3:0]        ring_free_area;
  logic              response_taken;
  logic              item_valid;
  logic [2:0]        item_kind;
  logic [SLOT_W-1:0] item_slot;
  logic [QP_W-1:0]   item_qp;
  logic [5:0]        item_rotate;
  logic [5:0]        item_fill;
  logic [6:0]        item_count;
  logic              item_emit;
  logic              item_last;
  logic [3:0]        item_code;
  logic [3:0]        item_index;
  logic              order_idle;

  // Packer
  logic [NUM_SLOTS-1:0] header_select;
  logic                 error_write_valid;
  logic [QP_W-1:0]      error_write_qp;
  logic [15:0]          error_write_cid;
  logic [3:0]           error_write_code;
  logic                 beat_valid;
  logic [511:0]         beat_data;
  logic [63:0]          beat_keep;
  logic                 beat_last;
  logic [QP_W-1:0]      beat_dest;
  logic [1:0]           beat_user;

  // Output port
  logic            accept_valid;
  logic            accept_last;
  logic [QP_W-1:0] accept_dest;
  logic [1:0]      accept_user;

  // Batcher
  logic [NUM_QP-1:0] hold_next;
  logic [NUM_QP-1:0] near_next;


  assign batch_release_valid = release_valid & release_capsule;

  sqp_cmd_in #(
    .NUM_SLOTS (NUM_SLOTS)
  ) u_cmd_in (
    .clk                    (clk),
    .reset                  (reset),
    .cmd_tvalid             (cmd_tvalid),
    .cmd_tready             (cmd_tready),
    .cmd_tdata              (cmd_tdata),
    .cmd_tdest              (cmd_tdest),
    .free_any               (free_any),
    .free_slot              (free_slot),
    .alloc_valid            (alloc_valid),
    .alloc_entry            (alloc_entry),
    .alloc_qp               (alloc_qp),
    .outcome_valid          (ingress_valid),
    .outcome_select         (ingress_select),
    .outcome_kind           (ingress_kind),
    .outcome_keyed          (ingress_keyed),
    .outcome_code           (ingress_code),
    .outcome_sgl            (ingress_sgl),
    .append_valid           (append_valid),
    .append_slot            (append_slot),
    .append_qp              (append_qp),
    .walk_push_soon         (walk_push_soon),
    .walk_push_valid        (walk_push_valid),
    .walk_push_slot         (walk_push_slot),
    .walk_push_list         (walk_push_list),
    .walk_push_threshold    (walk_push_threshold),
    .walker_region_request  (walker_region_request),
    .region_request_valid   (ingress_region_valid),
    .region_request_qp      (ingress_region_qp),
    .region_request_address (ingress_region_address),
    .region_request_length  (ingress_region_length),
    .region_result_hit      (region_result_hit),
    .region_result_key      (region_result_key),
    .ctx_busy               (ctx_busy),
    .ctx_read_valid         (ctx_read_valid),
    .ctx_read_qp            (ctx_read_qp),
    .threshold              (threshold),
    .qp_enable              (qp_enable),
    .slots_empty            (slots_empty),
    .order_idle             (order_idle),
    .cfg_start_valid        (cfg_start_valid),
    .cfg_operation          (cfg_operation),
    .cfg_tag                (cfg_tag),
    .cfg_index              (cfg_index),
    .cfg_payload            (cfg_payload),
    .cfg_qp                 (cfg_qp),
    .cfg_done               (cfg_done)
  );

  sqp_cfg u_cfg (
    .clk                (clk),
    .reset              (reset),
    .cfg_start_valid    (cfg_start_valid),
    .cfg_operation      (cfg_operation),
    .cfg_tag            (cfg_tag),
    .cfg_index          (cfg_index),
    .cfg_payload        (cfg_payload),
    .cfg_qp             (cfg_qp),
    .cfg_done           (cfg_done),
    .ctx_read_valid     (ctx_read_valid),
    .ctx_read_qp        (ctx_read_qp),
    .threshold          (threshold),
    .ctx_busy           (ctx_busy),
    .error_write_valid  (error_write_valid),
    .error_write_qp     (error_write_qp),
    .error_write_cid    (error_write_cid),
    .error_write_code   (error_write_code),
    .qp_enable          (qp_enable),
    .idle_timeout       (idle_timeout),
    .response_valid     (response_valid),
    .response_qp        (response_qp),
    .response_beat      (response_beat),
    .response_taken     (response_taken),
    .region_cfg_enable  (region_cfg_enable),
    .region_cfg_write   (region_cfg_write),
    .region_cfg_qp      (region_cfg_qp),
    .region_cfg_data    (region_cfg_data),
    .region_valid_write (region_valid_write),
    .region_valid_index (region_valid_index),
    .region_valid_value (region_valid_value),
    .region_row         (region_row),
    .region_valid       (region_valid)
  );

  sqp_region u_region (
    .clk                     (clk),
    .reset                   (reset),
    .walker_request_valid    (walker_region_request),
    .walker_request_qp       (walker_region_qp),
    .walker_request_address  (walker_region_address),
    .walker_request_length   (walker_region_length),
    .ingress_request_valid   (ingress_region_valid),
    .ingress_request_qp      (ingress_region_qp),
    .ingress_request_address (ingress_region_address),
    .ingress_request_length  (ingress_region_length),
    .result_hit              (region_result_hit),
    .result_key              (region_result_key),
    .cfg_enable              (region_cfg_enable),
    .cfg_write               (region_cfg_write),
    .cfg_qp                  (region_cfg_qp),
    .cfg_data                (region_cfg_data),
    .valid_write             (region_valid_write),
    .valid_index             (region_valid_index),
    .valid_value             (region_valid_value),
    .row                     (region_row),
    .region_valid            (region_valid)
  );

  sqp_slots #(
    .NUM_TAGS (NUM_TAGS)
  ) u_slots (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_entry      (alloc_entry),
    .alloc_qp         (alloc_qp),
    .free_any         (free_any),
    .free_slot        (free_slot),
    .slots_empty      (slots_empty),
    .ingress_valid    (ingress_valid),
    .ingress_select   (ingress_select),
    .ingress_kind     (ingress_kind),
    .ingress_keyed    (ingress_keyed),
    .ingress_code     (ingress_code),
    .ingress_sgl      (ingress_sgl),
    .walk_select      (walk_select),
    .walk_kind        (walk_kind),
    .walk_code        (walk_code),
    .walk_index       (walk_index),
    .walk_rewrite     (walk_rewrite),
    .walk_sgl         (walk_sgl),
    .walk_total       (walk_total),
    .walk_count       (walk_count),
    .walk_ring        (walk_ring),
    .walk_ready       (walk_ready),
    .tag_issue_valid  (tag_issue_valid),
    .tag_issue_slot   (tag_issue_slot),
    .tag_issue_gen    (tag_issue_gen),
    .tag_issue_tag    (tag_issue_tag),
    .tag_issue_first  (tag_issue_first),
    .tag_issue_last   (tag_issue_last),
    .tag_issue_offset (tag_issue_offset),
    .tag_issue_length (tag_issue_length),
    .stop_ack_valid   (stop_ack_valid),
    .stop_ack_slot    (stop_ack_slot),
    .stop_ack_gen     (stop_ack_gen),
    .exception_select (exception_select),
    .data_end_valid   (data_end_valid),
    .data_end_slot    (data_end_slot),
    .data_end_gen     (data_end_gen),
    .data_fail_valid  (data_fail_valid),
    .data_fail_slot   (data_fail_slot),
    .data_fail_gen    (data_fail_gen),
    .release_valid    (release_valid),
    .release_select   (release_select),
    .slot_valid       (slot_valid),
    .slot_gen         (slot_gen),
    .slot_ready       (slot_ready),
    .slot_capsule     (slot_capsule),
    .slot_qp          (slot_qp),
    .header_select    (header_select),
    .header_entry     (header_entry),
    .sgl_read_select  (sgl_read_select),
    .sgl_read_data    (sgl_read_data),
    .release_kind     (release_kind),
    .release_code     (release_code),
    .release_index    (release_index),
    .release_total    (release_total),
    .release_count    (release_count),
    .release_ring     (release_ring),
    .release_tag      (release_tag),
    .release_offset   (release_offset),
    .release_length   (release_length),
    .release_gen      (release_gen)
  );

  sqp_sgl #(
    .NUM_TAGS (NUM_TAGS)
  ) u_sgl (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .walk_push_soon         (walk_push_soon),
    .walker_soon            (walker_soon),
    .walk_push_valid        (walk_push_valid),
    .walk_push_slot         (walk_push_slot),
    .walk_push_select       (ingress_select),
    .walk_push_list         (walk_push_list),
    .walk_push_threshold    (walk_push_threshold),
    .slot_gen               (slot_gen),
    .slot_qp                (slot_qp),
    .sgl_read_select        (sgl_read_select),
    .sgl_read_data          (sgl_read_data),
    .list_valid             (list_valid),
    .list_ready             (list_ready),
    .list_slot              (list_slot),
    .list_gen               (list_gen),
    .list_address           (list_address),
    .list_length            (list_length),
    .list_issue_valid       (list_issue_valid),
    .list_issue_tag         (list_issue_tag),
    .tag_ended              (tag_ended),
    .tag_error              (tag_error),
    .list_discard           (list_discard),
    .order_rob_read         (rob_read_owned),
    .rob_read_enable        (copy_read_enable),
    .rob_read_address       (copy_read_address),
    .rob_data               (rob_data),
    .rob_write_enable       (rob_write_enable),
    .rob_write_address      (rob_write_address),
    .rob_write_data         (rob_write_data),
    .rob_write_last         (rob_write_last),
    .walker_region_request  (walker_region_request),
    .region_request_qp      (walker_region_qp),
    .region_request_address (walker_region_address),
    .region_request_length  (walker_region_length),
    .region_result_hit      (region_result_hit),
    .region_result_key      (region_result_key),
    .elem_valid             (elem_valid),
    .elem_ready             (elem_ready),
    .elem_slot              (elem_slot),
    .elem_gen               (elem_gen),
    .elem_address           (elem_address),
    .elem_length            (elem_length),
    .elem_last              (elem_last),
    .walk_select            (walk_select),
    .walk_kind              (walk_kind),
    .walk_code              (walk_code),
    .walk_index             (walk_index),
    .walk_rewrite           (walk_rewrite),
    .walk_sgl               (walk_sgl),
    .walk_total             (walk_total),
    .walk_count             (walk_count),
    .walk_ring              (walk_ring),
    .walk_ready             (walk_ready),
    .ring_read_enable       (ring_read_enable),
    .ring_read_address      (ring_read_address),
    .ring_data              (ring_data),
    .ring_free_valid        (ring_free_valid),
    .ring_free_area         (ring_free_area)
  );

  sqp_fetch #(
    .NUM_TAGS (NUM_TAGS)
  ) u_fetch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .tag_work         (tag_work),
    .walker_soon      (walker_soon),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_slot        (elem_slot),
    .elem_gen         (elem_gen),
    .elem_address     (elem_address),
    .elem_length      (elem_length),
    .elem_last        (elem_last),
    .list_valid       (list_valid),
    .list_ready       (list_ready),
    .list_slot        (list_slot),
    .list_gen         (list_gen),
    .list_address     (list_address),
    .list_length      (list_length),
    .list_issue_valid (list_issue_valid),
    .list_issue_tag   (list_issue_tag),
    .rdreq_valid      (rdreq_valid),
    .rdreq_ready      (rdreq_ready),
    .rdreq_addr       (rdreq_addr),
    .rdreq_len        (rdreq_len),
    .rdreq_tag        (rdreq_tag),
    .alloc_valid      (tag_alloc_valid),
    .alloc_select     (tag_alloc_select),
    .taken_valid      (tag_taken_valid),
    .taken_tag        (tag_taken_tag),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .list_discard     (list_discard),
    .kill_valid       (kill_valid),
    .kill_slot        (kill_slot),
    .kill_gen         (kill_gen),
    .stop_valid       (data_fail_valid),
    .stop_slot        (data_fail_slot),
    .stop_gen         (data_fail_gen),
    .tag_ended        (tag_ended),
    .tag_issue_valid  (tag_issue_valid),
    .tag_issue_slot   (tag_issue_slot),
    .tag_issue_gen    (tag_issue_gen),
    .tag_issue_tag    (tag_issue_tag),
    .tag_issue_first  (tag_issue_first),
    .tag_issue_last   (tag_issue_last),
    .tag_issue_offset (tag_issue_offset),
    .tag_issue_length (tag_issue_length),
    .stop_ack_valid   (stop_ack_valid),
    .stop_ack_slot    (stop_ack_slot),
    .stop_ack_gen     (stop_ack_gen),
    .exception_select (exception_select),
    .tag_owner        (tag_owner),
    .tag_gen          (tag_gen),
    .tag_list         (tag_list),
    .tag_offset       (tag_offset),
    .tag_length       (tag_length),
    .tag_link         (tag_link),
    .tag_link_valid   (tag_link_valid),
    .tag_discard      (tag_discard)
  );

  sqp_cpl #(
    .NUM_TAGS (NUM_TAGS)
  ) u_cpl (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .tag_work          (tag_work),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .cpl_tag           (cpl_tag),
    .cpl_last          (cpl_last),
    .cpl_err           (cpl_err),
    .alloc_valid       (tag_alloc_valid),
    .alloc_select      (tag_alloc_select),
    .taken_valid       (tag_taken_valid),
    .taken_tag         (tag_taken_tag),
    .tag_owner         (tag_owner),
    .tag_gen           (tag_gen),
    .tag_list          (tag_list),
    .tag_discard       (tag_discard),
    .rob_write_enable  (rob_write_enable),
    .rob_write_address (rob_write_address),
    .rob_write_data    (rob_write_data),
    .rob_write_last    (rob_write_last),
    .tag_ended         (tag_ended),
    .tag_error         (tag_error),
    .data_end_valid    (data_end_valid),
    .data_end_slot     (data_end_slot),
    .data_end_gen      (data_end_gen),
    .data_fail_valid   (data_fail_valid),
    .data_fail_slot    (data_fail_slot),
    .data_fail_gen     (data_fail_gen)
  );

  sqp_rob u_rob (
    .clk                (clk),
    .write_enable       (rob_write_enable),
    .write_address      (rob_write_address),
    .write_data         (rob_write_data),
    .order_read_owned   (rob_read_owned),
    .order_read_address (rob_read_address),
    .copy_read_enable   (copy_read_enable),
    .copy_read_address  (copy_read_address),
    .read_data          (rob_data)
  );

  sqp_order #(
    .NUM_TAGS (NUM_TAGS)
  ) u_order (
    .clk               (clk),
    .reset             (reset),
    .slot_valid        (slot_valid),
    .slot_ready        (slot_ready),
    .slot_capsule      (slot_capsule),
    .slot_qp           (slot_qp),
    .append_valid      (append_valid),
    .append_slot       (append_slot),
    .append_qp         (append_qp),
    .hold_next         (hold_next),
    .near_next         (near_next),
    .release_valid     (release_valid),
    .release_select    (release_select),
    .release_qp        (release_qp),
    .release_capsule   (release_capsule),
    .release_kind      (release_kind),
    .release_code      (release_code),
    .release_index     (release_index),
    .release_total     (release_total),
    .release_count     (release_count),
    .release_ring      (release_ring),
    .release_tag       (release_tag),
    .release_offset    (release_offset),
    .release_length    (release_length),
    .release_gen       (release_gen),
    .tag_ended         (tag_ended),
    .tag_error         (tag_error),
    .tag_offset        (tag_offset),
    .tag_length        (tag_length),
    .tag_link          (tag_link),
    .tag_link_valid    (tag_link_valid),
    .free_valid        (free_valid),
    .free_tag          (free_tag),
    .kill_valid        (kill_valid),
    .kill_slot         (kill_slot),
    .kill_gen          (kill_gen),
    .rob_read_owned    (rob_read_owned),
    .rob_read_address  (rob_read_address),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .ring_free_valid   (ring_free_valid),
    .ring_free_area    (ring_free_area),
    .response_valid    (response_valid),
    .response_qp       (response_qp),
    .response_taken    (response_taken),
    .accept_valid      (accept_valid),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_slot         (item_slot),
    .item_qp           (item_qp),
    .item_rotate       (item_rotate),
    .item_fill         (item_fill),
    .item_count        (item_count),
    .item_emit         (item_emit),
    .item_last         (item_last),
    .item_code         (item_code),
    .item_index        (item_index),
    .order_idle        (order_idle)
  );

  sqp_packer #(
    .NUM_TAGS (NUM_TAGS)
  ) u_packer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_slot         (item_slot),
    .item_qp           (item_qp),
    .item_rotate       (item_rotate),
    .item_fill         (item_fill),
    .item_count        (item_count),
    .item_emit         (item_emit),
    .item_last         (item_last),
    .item_code         (item_code),
    .item_index        (item_index),
    .header_select     (header_select),
    .header_entry      (header_entry),
    .rob_data          (rob_data),
    .ring_data         (ring_data),
    .response_beat     (response_beat),
    .error_write_valid (error_write_valid),
    .error_write_qp    (error_write_qp),
    .error_write_cid   (error_write_cid),
    .error_write_code  (error_write_code),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_last         (beat_last),
    .beat_dest         (beat_dest),
    .beat_user         (beat_user)
  );

  sqp_capsule u_capsule (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .beat_dest    (beat_dest),
    .beat_user    (beat_user),
    .cap_tvalid   (cap_tvalid),
    .cap_tready   (cap_tready),
    .cap_tdata    (cap_tdata),
    .cap_tkeep    (cap_tkeep),
    .cap_tlast    (cap_tlast),
    .cap_tdest    (cap_tdest),
    .cap_tuser    (cap_tuser),
    .accept_valid (accept_valid),
    .accept_last  (accept_last),
    .accept_dest  (accept_dest),
    .accept_user  (accept_user)
  );

  sqp_batcher u_batcher (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .release_valid (batch_release_valid),
    .release_qp    (release_qp),
    .accept_valid  (accept_valid),
    .accept_last   (accept_last),
    .accept_dest   (accept_dest),
    .accept_user   (accept_user),
    .idle_timeout  (idle_timeout),
    .hold_next     (hold_next),
    .near_next     (near_next),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_qp         (db_qp),
    .db_count      (db_count)
  );
endmodule
