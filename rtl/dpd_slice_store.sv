// Configuration and coefficient memories of a slice with their shadow copy.
module dpd_slice_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic         cfg_space,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  input  logic         seq_load,
  input  logic [5:0]   seq_cfg_index,
  input  logic [5:0]   seq_coef_index,
  input  logic         seq_enable,
  input  logic         swap_start,
  input  logic         swap_done,
  output logic         seq_ready,
  output logic [319:0] shadow_config,
  output logic [511:0] shadow_coef
);

  localparam int CONFIG_WORDS = 5;
  localparam int COEF_WORDS = 4;

  // BUS DECODE
  logic top_lane;
  logic buffer_write;
  logic access_arrive;

  assign top_lane = cfg_space ? (cfg_addr[1:0] == 2'd3) : cfg_addr[0];
  assign buffer_write = cfg_valid & cfg_write & ~top_lane;
  assign access_arrive = cfg_valid & ~buffer_write;

  // LANE BUFFERS
  logic [31:0] config_lane;
  logic [95:0] coef_lanes;

  always_ff @(posedge clk) begin
    if (buffer_write && !cfg_space) begin
      config_lane <= cfg_wdata;
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (buffer_write && cfg_space && cfg_addr[1:0] == 2'(lane)) begin
        coef_lanes[32*lane +: 32] <= cfg_wdata;
      end
    end
  end

  // HELD ACCESS
  logic        access_pending;
  logic        access_write;
  logic        access_space;
  logic [7:0]  access_word;
  logic [1:0]  access_lane;
  logic [31:0] access_data;
  logic        access_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (access_arrive) begin
      access_pending <= 1'b1;
    end else if (access_issue) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_arrive) begin
      access_write <= cfg_write;
      access_space <= cfg_space;
      access_word <= cfg_space ? cfg_addr[9:2] : cfg_addr[8:1];
      access_lane <= cfg_space ? cfg_addr[1:0] : {1'b0, cfg_addr[0]};
      access_data <= cfg_wdata;
    end
  end

  // LOAD SEQUENCE
  logic                    enable_last;
  logic                    enable_fall;
  logic                    swap_active;
  logic                    swap_travel;
  logic                    swap_active_next;
  logic                    load_hold;
  logic                    load_pending;
  logic [2:0]              load_count;
  logic                    load_issue;
  logic                    coef_issue;
  logic                    load_done;
  logic [7:0]              config_base;
  logic [5:0]              coef_set;
  logic [CONFIG_WORDS-1:0] return_select;   // word returning from the macros

  assign enable_fall = enable_last & ~seq_enable;
  assign swap_travel = swap_start | swap_active;
  assign swap_active_next = swap_travel & ~swap_done;

  // A new load or a travelling swap restarts the reads at the first word and
  // an enable fall drops the load, so the shadow never mixes two loads and
  // stays still while a swap is on its way to the precoder.
  assign load_hold = seq_load | enable_fall | swap_travel;

  assign load_issue = load_pending & ~load_hold & (load_count < 3'(CONFIG_WORDS));
  assign coef_issue = load_issue & (load_count < 3'(COEF_WORDS));
  assign load_done = return_select[CONFIG_WORDS-1] & ~load_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      swap_active <= 1'b0;
      load_pending <= 1'b0;
      return_select <= '0;
    end else begin
      enable_last <= seq_enable;
      swap_active <= swap_active_next;
      if (seq_load) begin
        load_pending <= 1'b1;
      end else if (enable_fall || load_done) begin
        load_pending <= 1'b0;
      end
      for (int word = 0; word < CONFIG_WORDS; word++) begin
        return_select[word] <= load_issue && load_count == 3'(word);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!load_pending || load_hold) begin
      load_count <= '0;
    end else if (load_issue) begin
      load_count <= load_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_load) begin
      config_base <= {seq_cfg_index, 2'b00} + {2'b00, seq_cfg_index};
      coef_set <= seq_coef_index;
    end
  end

  // MACRO PORTS
  logic         config_access;
  logic         coef_access;
  logic         config_enable;
  logic         config_write;
  logic [7:0]   config_address;
  logic [63:0]  config_wdata;
  logic [63:0]  config_read;
  logic         coef_enable;
  logic         coef_write;
  logic [7:0]   coef_address;
  logic [127:0] coef_wdata;
  logic [127:0] coef_read;

  // Accesses wait for a pending load, which therefore reads the old words
  assign config_access = access_pending & ~access_space & ~load_pending;
  assign coef_access = access_pending & access_space & ~load_pending;
  assign access_issue = config_access | coef_access;

  assign config_enable = load_issue | config_access;
  assign config_write = config_access & access_write;
  assign config_address = load_pending ? config_base + {5'd0, load_count} : access_word;
  assign config_wdata = {access_data, config_lane};

  assign coef_enable = coef_issue | coef_access;
  assign coef_write = coef_access & access_write;
  assign coef_address = load_pending ? {coef_set, load_count[1:0]} : access_word;
  assign coef_wdata = {access_data, coef_lanes};

  dpd_ram_256x64 u_config_ram (
    .clk     (clk),
    .ce_in   (config_enable),
    .we_in   (config_write),
    .addr_in (config_address),
    .wd_in   (config_wdata),
    .rd_out  (config_read)
  );

  dpd_ram_256x128 u_coef_ram (
    .clk     (clk),
    .ce_in   (coef_enable),
    .we_in   (coef_write),
    .addr_in (coef_address),
    .wd_in   (coef_wdata),
    .rd_out  (coef_read)
  );

  // SHADOW COPY
  always_ff @(posedge clk) begin
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      if (return_select[word] && !swap_travel) begin
        shadow_config[64*word +: 64] <= config_read;
      end
    end
    for (int word = 0; word < COEF_WORDS; word++) begin
      if (return_select[word] && !swap_travel) begin
        shadow_coef[128*word +: 128] <= coef_read;
      end
    end
  end

  // READY
  logic shadow_valid;
  logic shadow_valid_next;

  assign shadow_valid_next = load_done | (shadow_valid & ~seq_load & ~enable_fall);
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
      seq_ready <= 1'b0;
    end else begin
      shadow_valid <= shadow_valid_next;
      seq_ready <= shadow_valid_next & ~swap_active_next;
    end
  end

  // BUS RESPONSE
  logic        access_return;
  logic [31:0] read_lane;

  assign read_lane = access_space ? coef_read[32*access_lane +: 32]
                                  : (access_lane[0] ? config_read[63:32] : config_read[31:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_return <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      access_return <= access_issue & ~access_write;
      cfg_done <= buffer_write | (access_issue & access_write) | access_return;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= access_return ? read_lane : '0;
  end

endmodule
