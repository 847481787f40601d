// Upstream channel

module dba_channel #(
    parameter int CANDIDATES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_en,

    // Request stream
    input  logic         req_valid,
    input  logic [47:0]  req_data,
    output logic         req_ready,

    // Map port
    output logic         map_valid,
    output logic         map_first,
    output logic         map_last,
    output logic [63:0]  map_data,
    input  logic         map_ready,

    // Frame close and its values
    input  logic         close_request,
    input  logic         pending_enable,
    input  logic [16:0]  pending_frame_end,
    input  logic [16:0]  pending_burst_words_max,
    input  logic [195:0] pending_profiles,
    input  logic         profiles_loadable,

    // Configuration access
    input  logic         config_valid,
    input  logic         config_write,
    input  logic         config_state,
    input  logic [6:0]   config_onu,
    input  logic [31:0]  config_wdata,
    output logic         config_done,
    output logic [31:0]  config_rdata,

    // Events and status
    output logic         event_close,
    output logic         event_held,
    output logic         event_dropped,
    output logic         event_deferred,
    output logic         event_carried,
    output logic         event_accepted,
    output logic         close_held,
    output logic         map_streaming
);

  // Ingress to merge
  logic         head_valid;
  logic [39:0]  head_request;
  logic         head_take;
  logic         hold_next;
  logic         frame_start;
  logic         active_enable;
  logic [7:0]   returned_total;

  // ONU table
  logic         table_read_enable;
  logic [6:0]   table_read_address;
  logic [63:0]  table_read_data;
  logic         table_write_enable;
  logic [6:0]   table_write_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_write_mask;

  // Merge to recost
  logic         load_profiles;
  logic [16:0]  active_frame_end;
  logic         burst_valid;
  logic [6:0]   burst_onu;
  logic [16:0]  burst_words;
  logic [6:0]   burst_records;
  logic [6:0]   burst_tail;
  logic         burst_carried;
  logic [3:0]   burst_eligible;
  logic [7:0]   burst_preamble;
  logic [3:0]   burst_delimiter;
  logic         burst_last;
  logic         credit;

  // Recost to placement
  logic         cost_valid;
  logic [19:0]  cost_value;
  logic [20:0]  cost_limit;
  logic [1:0]   cost_profile;
  logic         cost_none;
  logic [6:0]   cost_onu;
  logic [6:0]   cost_records;
  logic [6:0]   cost_tail;
  logic         cost_carried;
  logic         cost_last;

  // Descriptors
  logic [7:0]   descriptor_count;
  logic         placement_done;
  logic         descriptor_write;
  logic [43:0]  descriptor_data;
  logic         reopen_valid;
  logic         reopen_take;
  logic [6:0]   reopen_onu;
  logic         reopen_deferred;
  logic [6:0]   reopen_records;
  logic         reopen_carried;
  logic         walk_valid;
  logic         walk_advance;
  logic [6:0]   walk_tail;
  logic [16:0]  walk_start_time;
  logic [1:0]   walk_profile;
  logic         walk_placed;
  logic [6:0]   walk_records;
  logic         walk_last;
  logic [127:0] deferred_onus;

  // Merge to map output
  logic         map_start;
  logic         map_empty;
  logic         building_half;
  logic         scan_start;
  logic         map_idle;
  logic         returned_valid;
  logic [39:0]  returned_record;
  logic         returned_take;
  logic         record_write;
  logic [7:0]   record_address;
  logic [63:0]  record_data;

  // Map store
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [63:0]  store_write_data;
  logic [63:0]  store_read_data;

  dba_ingress u_ingress (
      .clk           (clk),
      .rst_n         (rst_n),
      .port_rst_n    (port_rst_n),
      .scan_en       (scan_en),
      .req_valid     (req_valid),
      .req_data      (req_data),
      .req_ready     (req_ready),
      .head_valid    (head_valid),
      .head_request  (head_request),
      .head_take     (head_take),
      .hold_next     (hold_next),
      .frame_start   (frame_start),
      .enable        (active_enable),
      .returned_total(returned_total),
      .event_accepted(event_accepted)
  );

  dba_merge u_merge (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .scan_en                (scan_en),
      .head_valid             (head_valid),
      .head_request           (head_request),
      .head_take              (head_take),
      .hold_next              (hold_next),
      .frame_start            (frame_start),
      .active_enable          (active_enable),
      .returned_total         (returned_total),
      .close_request          (close_request),
      .pending_enable         (pending_enable),
      .pending_frame_end      (pending_frame_end),
      .pending_burst_words_max(pending_burst_words_max),
      .profiles_loadable      (profiles_loadable),
      .load_profiles          (load_profiles),
      .active_frame_end       (active_frame_end),
      .config_valid           (config_valid),
      .config_write           (config_write),
      .config_state           (config_state),
      .config_onu             (config_onu),
      .config_wdata           (config_wdata),
      .config_done            (config_done),
      .config_rdata           (config_rdata),
      .table_read_enable      (table_read_enable),
      .table_read_address     (table_read_address),
      .table_read_data        (table_read_data),
      .table_write_enable     (table_write_enable),
      .table_write_address    (table_write_address),
      .table_write_data       (table_write_data),
      .table_write_mask       (table_write_mask),
      .burst_valid            (burst_valid),
      .burst_onu              (burst_onu),
      .burst_words            (burst_words),
      .burst_records          (burst_records),
      .burst_tail             (burst_tail),
      .burst_carried          (burst_carried),
      .burst_eligible         (burst_eligible),
      .burst_preamble         (burst_preamble),
      .burst_delimiter        (burst_delimiter),
      .burst_last             (burst_last),
      .credit                 (credit),
      .descriptor_count       (descriptor_count),
      .placement_done         (placement_done),
      .reopen_valid           (reopen_valid),
      .reopen_take            (reopen_take),
      .reopen_onu             (reopen_onu),
      .reopen_deferred        (reopen_deferred),
      .reopen_records         (reopen_records),
      .reopen_carried         (reopen_carried),
      .map_start              (map_start),
      .map_empty              (map_empty),
      .building_half          (building_half),
      .scan_start             (scan_start),
      .map_idle               (map_idle),
      .returned_valid         (returned_valid),
      .returned_record        (returned_record),
      .returned_take          (returned_take),
      .record_write           (record_write),
      .record_address         (record_address),
      .record_data            (record_data),
      .close_held             (close_held),
      .event_close            (event_close),
      .event_held             (event_held),
      .event_carried          (event_carried)
  );

  dba_sram_1r1w_128x64 u_onu_table (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (table_read_enable),
      .read_address (table_read_address),
      .read_data    (table_read_data),
      .write_enable (table_write_enable),
      .write_address(table_write_address),
      .write_data   (table_write_data),
      .write_mask   (table_write_mask)
  );

  dba_recost #(
      .CANDIDATES(CANDIDATES)
  ) u_recost (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .load_profiles   (load_profiles),
      .pending_profiles(pending_profiles),
      .frame_end       (active_frame_end),
      .burst_valid     (burst_valid),
      .burst_onu       (burst_onu),
      .burst_words     (burst_words),
      .burst_records   (burst_records),
      .burst_tail      (burst_tail),
      .burst_carried   (burst_carried),
      .burst_eligible  (burst_eligible),
      .burst_preamble  (burst_preamble),
      .burst_delimiter (burst_delimiter),
      .burst_last      (burst_last),
      .credit          (credit),
      .cost_valid      (cost_valid),
      .cost_value      (cost_value),
      .cost_limit      (cost_limit),
      .cost_profile    (cost_profile),
      .cost_none       (cost_none),
      .cost_onu        (cost_onu),
      .cost_records    (cost_records),
      .cost_tail       (cost_tail),
      .cost_carried    (cost_carried),
      .cost_last       (cost_last)
  );

  dba_place u_place (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .map_start       (map_start),
      .cost_valid      (cost_valid),
      .cost_value      (cost_value),
      .cost_limit      (cost_limit),
      .cost_profile    (cost_profile),
      .cost_none       (cost_none),
      .cost_onu        (cost_onu),
      .cost_records    (cost_records),
      .cost_tail       (cost_tail),
      .cost_carried    (cost_carried),
      .cost_last       (cost_last),
      .descriptor_count(descriptor_count),
      .placement_done  (placement_done),
      .descriptor_write(descriptor_write),
      .descriptor_data (descriptor_data),
      .deferred_onus   (deferred_onus),
      .event_dropped   (event_dropped),
      .event_deferred  (event_deferred)
  );

  dba_descriptor_store u_descriptor_store (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .map_start       (map_start),
      .descriptor_count(descriptor_count),
      .placement_done  (placement_done),
      .write_enable    (descriptor_write),
      .write_data      (descriptor_data),
      .walk_advance    (walk_advance),
      .walk_valid      (walk_valid),
      .walk_tail       (walk_tail),
      .walk_start_time (walk_start_time),
      .walk_profile    (walk_profile),
      .walk_placed     (walk_placed),
      .walk_records    (walk_records),
      .walk_last       (walk_last),
      .reopen_take     (reopen_take),
      .reopen_valid    (reopen_valid),
      .reopen_onu      (reopen_onu),
      .reopen_deferred (reopen_deferred),
      .reopen_records  (reopen_records),
      .reopen_carried  (reopen_carried)
  );

  dba_map_out u_map_out (
      .clk             (clk),
      .rst_n           (rst_n),
      .port_rst_n      (port_rst_n),
      .scan_en         (scan_en),
      .map_start       (map_start),
      .map_empty       (map_empty),
      .building_half   (building_half),
      .scan_start      (scan_start),
      .scan_total      (returned_total),
      .map_idle        (map_idle),
      .descriptor_count(descriptor_count),
      .walk_valid      (walk_valid),
      .walk_advance    (walk_advance),
      .walk_tail       (walk_tail),
      .walk_start_time (walk_start_time),
      .walk_profile    (walk_profile),
      .walk_placed     (walk_placed),
      .walk_records    (walk_records),
      .walk_last       (walk_last),
      .deferred_onus   (deferred_onus),
      .record_write    (record_write),
      .record_address  (record_address),
      .record_data     (record_data),
      .returned_valid  (returned_valid),
      .returned_record (returned_record),
      .returned_take   (returned_take),
      .store_enable    (store_enable),
      .store_write     (store_write),
      .store_address   (store_address),
      .store_write_data(store_write_data),
      .store_read_data (store_read_data),
      .map_valid       (map_valid),
      .map_first       (map_first),
      .map_last        (map_last),
      .map_data        (map_data),
      .map_ready       (map_ready),
      .map_streaming   (map_streaming)
  );

  dba_sram_1p_256x64 u_map_store (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (store_enable),
      .write     (store_write),
      .address   (store_address),
      .write_data(store_write_data),
      .read_data (store_read_data)
  );

endmodule
