// AXI4-Lite slave and configuration registers

module rb_axi_slave #(
  parameter int NUM_LAYERS = 6
) (
  input  logic                    aclk,
  input  logic                    rst_aclk_n,
  input  logic                    scan_en,

  // AXI4-Lite
  input  logic [15:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [15:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  // Configuration
  output logic                    cfg_west_enable,
  output logic                    cfg_east_enable,
  output logic [11:0]             cfg_et_min,
  output logic [5:0]              cfg_quality_min,
  output logic [10:0]             cfg_west_window,
  output logic [10:0]             cfg_east_window,
  output logic [5:0]              cfg_share_timeout,
  output logic [15:0]             cfg_answer_timeout,
  output logic [NUM_LAYERS-1:0]   cfg_layer_disable,
  output logic [8*NUM_LAYERS-1:0] cfg_layer_phi_scale,
  output logic [8*NUM_LAYERS-1:0] cfg_layer_z_scale,
  output logic [8*NUM_LAYERS-1:0] cfg_layer_z_half,

  // Status and counters of the clk domain
  input  logic                    clk_in_reset,
  input  logic                    status_event_open,
  input  logic [383:0]            counter_values,

  // Table access, request held as a level until done
  output logic                    table_access_request,
  output logic [3:0]              table_target,
  output logic                    table_write,
  output logic [7:0]              table_index,
  output logic [63:0]             table_wdata,
  input  logic                    table_access_done,
  input  logic [63:0]             table_access_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5242_0300 + 32'(NUM_LAYERS);

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_WAIT,
    CHANNEL_BUSY,
    CHANNEL_RESPONSE
  } channel_state_t;

  typedef struct packed {
    logic       mapped;
    logic       table_word;
    logic       geometry;
    logic       high_half;
    logic [3:0] target;
    logic [7:0] index;
    logic [4:0] word;
  } decode_t;

  // Decode a word address, byte address bits [15:2]
  function automatic decode_t decode_address(input logic [15:2] address);
    decode_t result;
    result = '0;
    result.word = address[6:2];
    result.high_half = address[2];

    // Registers and counters
    if (address[15:7] == 9'd0) begin
      if (address[6:2] <= 5'd7) begin
        result.mapped = 1'b1;
      end
      if (address[6:2] >= 5'd8 && address[6:2] < 5'(8 + NUM_LAYERS)) begin
        result.mapped = 1'b1;
      end
      if (address[6:2] >= 5'd16 && address[6:2] <= 5'd27) begin
        result.mapped = 1'b1;
      end
    end

    // Bend and cot-theta tables
    if (address[15:11] == 5'd2) begin
      result.mapped = 1'b1;
      result.table_word = 1'b1;
      result.target = {3'd0, address[10]};
      result.index = address[9:2];
    end

    // Geometry tables, target 2 + layer
    if (address[15:11] >= 5'd4 && address[15:11] < 5'(4 + NUM_LAYERS)) begin
      result.mapped = 1'b1;
      result.table_word = 1'b1;
      result.geometry = 1'b1;
      result.target = 4'(address[15:11] - 5'd2);
      result.index = address[10:3];
    end
    return result;
  endfunction

  // Channel state
  channel_state_t write_state;
  channel_state_t read_state;
  logic           write_address_held;
  logic           write_data_held;
  logic           read_address_held;
  logic [15:2]    write_address;
  logic [31:0]    write_data;
  logic [3:0]     write_strobe;
  logic [15:2]    read_address;
  logic           read_older;

  // Configuration registers
  logic [7:0]     phi_scale [NUM_LAYERS];
  logic [7:0]     z_scale [NUM_LAYERS];
  logic [7:0]     z_half [NUM_LAYERS];
  logic [31:0]    geometry_low;

  logic           unused_byte_offset;
  logic           gated_aclk;
  logic           slave_active;
  logic           aw_handshake;
  logic           w_handshake;
  logic           ar_handshake;
  decode_t        write_decode;
  decode_t        read_decode;
  logic           write_complete;
  logic           read_complete;
  logic           write_pending;
  logic           read_pending;
  logic           write_to_table;
  logic           read_from_table;
  logic           write_wants_table;
  logic           read_wants_table;
  logic           bridge_free;
  logic           grant_write;
  logic           grant_read;
  logic           register_writable;
  logic           register_write;
  logic [26:0]    write_current;
  logic [26:0]    write_merged;
  logic [31:0]    register_value;
  logic [31:0]    table_value;

  // Ignore the byte offset within a word
  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Gate the slave clock while a channel is active
  assign slave_active = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid
                      | ~s_axi_awready | ~s_axi_wready | ~s_axi_arready;

  rb_clock_gate u_gate (
    .clk         (aclk),
    .enable      (slave_active),
    .test_enable (scan_en),
    .gated_clk   (gated_aclk)
  );

  // Decode the held addresses
  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign write_decode = decode_address(write_address);
  assign read_decode = decode_address(read_address);

  assign write_complete = (write_state == CHANNEL_IDLE) & write_address_held & write_data_held;
  assign read_complete = (read_state == CHANNEL_IDLE) & read_address_held;
  assign write_pending = write_complete | (write_state == CHANNEL_WAIT);
  assign read_pending = read_complete | (read_state == CHANNEL_WAIT);

  // A geometry low half is only staged, so it is not a table write
  assign write_to_table = write_decode.table_word & ~(write_decode.geometry & ~write_decode.high_half);
  assign read_from_table = read_decode.table_word;

  // Arbitrate the table port in order of completion, the write first on a tie
  assign write_wants_table = ((write_complete & write_to_table) | (write_state == CHANNEL_WAIT)) & ~clk_in_reset;
  assign read_wants_table = ((read_complete & read_from_table) | (read_state == CHANNEL_WAIT)) & ~clk_in_reset;
  assign bridge_free = ~table_access_request & ~table_access_done;
  assign grant_write = write_wants_table & bridge_free & ~(read_wants_table & read_older);
  assign grant_read = read_wants_table & bridge_free & ~(write_wants_table & ~read_older);

  // Track which channel completed first
  always_ff @(posedge gated_aclk or negedge rst_aclk_n) begin
    if (!rst_aclk_n) begin
      read_older <= 1'b0;
    end else if ((write_state == CHANNEL_IDLE) && !write_complete
                 && (write_address_held || aw_handshake) && (write_data_held || w_handshake)) begin
      read_older <= read_pending;
    end else if (read_state == CHANNEL_IDLE && ar_handshake) begin
      read_older <= ~write_pending;
    end
  end

  // Write channel
  always_ff @(posedge gated_aclk or negedge rst_aclk_n) begin
    if (!rst_aclk_n) begin
      write_state <= CHANNEL_IDLE;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      case (write_state)
        CHANNEL_IDLE: begin
          if (write_complete) begin
            if (!write_to_table) begin
              write_state <= CHANNEL_RESPONSE;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= write_decode.mapped ? RESP_OKAY : RESP_SLVERR;
            end else if (clk_in_reset) begin
              write_state <= CHANNEL_RESPONSE;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= RESP_SLVERR;
            end else if (grant_write) begin
              write_state <= CHANNEL_BUSY;
            end else begin
              write_state <= CHANNEL_WAIT;
            end
          end else begin
            if (aw_handshake) begin
              write_address_held <= 1'b1;
            end
            if (w_handshake) begin
              write_data_held <= 1'b1;
            end
            s_axi_awready <= ~(write_address_held | aw_handshake);
            s_axi_wready <= ~(write_data_held | w_handshake);
          end
        end
        CHANNEL_WAIT: begin
          if (clk_in_reset) begin
            write_state <= CHANNEL_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end else if (grant_write) begin
            write_state <= CHANNEL_BUSY;
          end
        end
        CHANNEL_BUSY: begin
          if (table_access_done) begin
            write_state <= CHANNEL_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_OKAY;
          end else if (clk_in_reset) begin
            write_state <= CHANNEL_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
          end
        end
        CHANNEL_RESPONSE: begin
          if (s_axi_bready) begin
            write_state <= CHANNEL_IDLE;
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            s_axi_bvalid <= 1'b0;
          end
        end
        default: begin
          write_state <= CHANNEL_IDLE;
        end
      endcase
    end
  end

  // Capture the write address and data
  always_ff @(posedge gated_aclk) begin
    if (aw_handshake) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (w_handshake) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // Read channel
  always_ff @(posedge gated_aclk or negedge rst_aclk_n) begin
    if (!rst_aclk_n) begin
      read_state <= CHANNEL_IDLE;
      read_address_held <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      case (read_state)
        CHANNEL_IDLE: begin
          if (read_complete) begin
            if (!read_from_table) begin
              read_state <= CHANNEL_RESPONSE;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= read_decode.mapped ? RESP_OKAY : RESP_SLVERR;
              s_axi_rdata <= register_value;
            end else if (clk_in_reset) begin
              read_state <= CHANNEL_RESPONSE;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= RESP_SLVERR;
              s_axi_rdata <= 32'd0;
            end else if (grant_read) begin
              read_state <= CHANNEL_BUSY;
            end else begin
              read_state <= CHANNEL_WAIT;
            end
          end else begin
            if (ar_handshake) begin
              read_address_held <= 1'b1;
            end
            s_axi_arready <= ~(read_address_held | ar_handshake);
          end
        end
        CHANNEL_WAIT: begin
          if (clk_in_reset) begin
            read_state <= CHANNEL_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= 32'd0;
          end else if (grant_read) begin
            read_state <= CHANNEL_BUSY;
          end
        end
        CHANNEL_BUSY: begin
          if (table_access_done) begin
            read_state <= CHANNEL_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= table_value;
          end else if (clk_in_reset) begin
            read_state <= CHANNEL_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESP_SLVERR;
            s_axi_rdata <= 32'd0;
          end
        end
        CHANNEL_RESPONSE: begin
          if (s_axi_rready) begin
            read_state <= CHANNEL_IDLE;
            read_address_held <= 1'b0;
            s_axi_arready <= 1'b1;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          read_state <= CHANNEL_IDLE;
        end
      endcase
    end
  end

  // Capture the read address
  always_ff @(posedge gated_aclk) begin
    if (ar_handshake) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  // Select the table word of a read, zero above the 16-bit tables
  always_comb begin
    if (!read_decode.geometry) begin
      table_value = {16'd0, table_access_rdata[15:0]};
    end else if (read_decode.high_half) begin
      table_value = table_access_rdata[63:32];
    end else begin
      table_value = table_access_rdata[31:0];
    end
  end

  // Issue a table access and hold it until done or a clk-domain reset
  always_ff @(posedge gated_aclk or negedge rst_aclk_n) begin
    if (!rst_aclk_n) begin
      table_access_request <= 1'b0;
      table_target <= 4'd0;
      table_write <= 1'b0;
      table_index <= 8'd0;
    end else if (grant_write) begin
      table_access_request <= 1'b1;
      table_target <= write_decode.target;
      table_write <= 1'b1;
      table_index <= write_decode.index;
    end else if (grant_read) begin
      table_access_request <= 1'b1;
      table_target <= read_decode.target;
      table_write <= 1'b0;
      table_index <= read_decode.index;
    end else if (table_access_done || clk_in_reset) begin
      table_access_request <= 1'b0;
    end
  end

  // Form the write word, a geometry word with its staged low half.
  // Both halves come straight from registers that hold still until the write is answered.
  assign table_wdata[63:32] = write_data;
  assign table_wdata[31:0] = write_decode.geometry ? geometry_low : write_data;

  // Read the registers
  always_comb begin
    register_value = 32'd0;
    case (read_decode.word)
      5'd0: register_value = ID_VALUE;
      5'd1: register_value = {30'd0, cfg_east_enable, cfg_west_enable};
      5'd2: register_value = {10'd0, cfg_quality_min, 4'd0, cfg_et_min};
      5'd3: register_value = {5'd0, cfg_east_window, 5'd0, cfg_west_window};
      5'd4: register_value = {26'd0, cfg_share_timeout};
      5'd5: register_value = {16'd0, cfg_answer_timeout};
      5'd6: register_value = {30'd0, status_event_open, clk_in_reset};
      5'd7: register_value = 32'(cfg_layer_disable);
      default: register_value = 32'd0;
    endcase
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (read_decode.word == 5'(8 + l)) begin
        register_value = {8'd0, z_half[l], z_scale[l], phi_scale[l]};
      end
    end
    for (int k = 0; k < 12; k++) begin
      if (read_decode.word == 5'(16 + k)) begin
        register_value = counter_values[32*k +: 32];
      end
    end
    if (!read_decode.mapped) begin
      register_value = 32'd0;
    end
  end

  // Select the register image of a write
  always_comb begin
    register_writable = 1'b0;
    write_current = 27'd0;
    case (write_decode.word)
      5'd1: begin
        register_writable = 1'b1;
        write_current = {25'd0, cfg_east_enable, cfg_west_enable};
      end
      5'd2: begin
        register_writable = 1'b1;
        write_current = {5'd0, cfg_quality_min, 4'd0, cfg_et_min};
      end
      5'd3: begin
        register_writable = 1'b1;
        write_current = {cfg_east_window, 5'd0, cfg_west_window};
      end
      5'd4: begin
        register_writable = 1'b1;
        write_current = {21'd0, cfg_share_timeout};
      end
      5'd5: begin
        register_writable = 1'b1;
        write_current = {11'd0, cfg_answer_timeout};
      end
      5'd7: begin
        register_writable = 1'b1;
        write_current = 27'(cfg_layer_disable);
      end
      default: begin
      end
    endcase
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (write_decode.word == 5'(8 + l)) begin
        register_writable = 1'b1;
        write_current = {3'd0, z_half[l], z_scale[l], phi_scale[l]};
      end
    end
  end

  // Merge the strobed bytes into it
  always_comb begin
    for (int i = 0; i < 27; i++) begin
      write_merged[i] = write_strobe[i / 8] ? write_data[i] : write_current[i];
    end
  end

  assign register_write = write_complete & write_decode.mapped & ~write_decode.table_word & register_writable;

  // Write the configuration registers
  always_ff @(posedge gated_aclk or negedge rst_aclk_n) begin
    if (!rst_aclk_n) begin
      cfg_west_enable <= 1'b0;
      cfg_east_enable <= 1'b0;
      cfg_et_min <= 12'd1;
      cfg_quality_min <= 6'd0;
      cfg_west_window <= 11'd0;
      cfg_east_window <= 11'd0;
      cfg_share_timeout <= 6'd48;
      cfg_answer_timeout <= 16'd1024;
      cfg_layer_disable <= '0;
      for (int l = 0; l < NUM_LAYERS; l++) begin
        phi_scale[l] <= 8'd0;
        z_scale[l] <= 8'd0;
        z_half[l] <= 8'd0;
      end
    end else if (register_write) begin
      case (write_decode.word)
        5'd1: begin
          cfg_west_enable <= write_merged[0];
          cfg_east_enable <= write_merged[1];
        end
        5'd2: begin
          cfg_et_min <= write_merged[11:0];
          cfg_quality_min <= write_merged[21:16];
        end
        5'd3: begin
          cfg_west_window <= write_merged[10:0];
          cfg_east_window <= write_merged[26:16];
        end
        5'd4: begin
          cfg_share_timeout <= write_merged[5:0];
        end
        5'd5: begin
          cfg_answer_timeout <= write_merged[15:0];
        end
        5'd7: begin
          cfg_layer_disable <= write_merged[NUM_LAYERS-1:0];
        end
        default: begin
        end
      endcase
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (write_decode.word == 5'(8 + l)) begin
          phi_scale[l] <= write_merged[7:0];
          z_scale[l] <= write_merged[15:8];
          z_half[l] <= write_merged[23:16];
        end
      end
    end
  end

  // Stage a geometry low half
  always_ff @(posedge gated_aclk or negedge rst_aclk_n) begin
    if (!rst_aclk_n) begin
      geometry_low <= 32'd0;
    end else if (write_complete && write_decode.geometry && !write_decode.high_half) begin
      geometry_low <= write_data;
    end
  end

  // Flatten the layer constants
  always_comb begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      cfg_layer_phi_scale[8*l +: 8] = phi_scale[l];
      cfg_layer_z_scale[8*l +: 8] = z_scale[l];
      cfg_layer_z_half[8*l +: 8] = z_half[l];
    end
  end

endmodule
