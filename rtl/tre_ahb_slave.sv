// AHB-Lite register slave

module tre_ahb_slave #(
  parameter int NUM_SLICES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite port
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // core state seen in this domain
  input  logic        core_running,
  input  logic        table_clear_done,
  input  logic        fifo_full,

  // command push
  input  logic        push_ready,
  output logic        push_valid,
  output logic [95:0] push_data,

  // core-side register read
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID = 32'h5452_4530;
  localparam logic [31:0] CONFIG = {16'd0, 8'(tre_pkg::WAYS), 8'(NUM_SLICES)};

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_CMD0 = 10'h004;
  localparam logic [9:0] ADDRESS_CMD1 = 10'h005;
  localparam logic [9:0] ADDRESS_CMD2 = 10'h006;
  localparam logic [9:0] ADDRESS_FAIL_COUNT = 10'h00C;
  localparam logic [9:0] ADDRESS_FAIL_KEY = 10'h00E;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    PUSH_WAIT,
    READ_WAIT,
    READ_LAST
  } state_t;

  state_t state;

  // decode the address phase
  logic       start;
  logic [9:0] word_address;
  logic       command_word;
  logic       core_register;
  logic       word0_written;
  logic       word1_written;
  logic       push_refused;
  logic       error;
  logic       core_read;
  logic       push;
  logic       write_word0;
  logic       write_word1;

  assign start = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_address = ahb_haddr[11:2];
  assign command_word = word_address >= ADDRESS_CMD0 && word_address <= ADDRESS_CMD2;
  assign core_register = (word_address >= ADDRESS_FAIL_COUNT && word_address <= ADDRESS_FAIL_KEY)
                      || (word_address[9:6] == 4'b0001 && word_address[5:2] < 4'(NUM_SLICES));
  assign push_refused = word_address == ADDRESS_CMD2 && ahb_hwrite && !(word0_written && word1_written);
  assign error = (command_word || core_register) && !core_running || push_refused;
  assign core_read = core_register && !ahb_hwrite && !error;
  assign push = word_address == ADDRESS_CMD2 && ahb_hwrite && !error;
  assign write_word0 = word_address == ADDRESS_CMD0 && ahb_hwrite && !error;
  assign write_word1 = word_address == ADDRESS_CMD1 && ahb_hwrite && !error;

  // choose the response
  state_t decided;

  always_comb begin
    if (error) begin
      decided = ERROR_FIRST;
    end else if (core_read) begin
      decided = READ_WAIT;
    end else if (push) begin
      decided = PUSH_WAIT;
    end else begin
      decided = IDLE;
    end
  end

  // drive the response
  logic accepting;

  assign push_valid = state == PUSH_WAIT && push_ready && core_running;
  assign ahb_hreadyout = state == IDLE || state == ERROR_SECOND || state == READ_LAST || push_valid;
  assign ahb_hresp = state == ERROR_FIRST || state == ERROR_SECOND;
  assign accepting = start && ahb_hreadyout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        PUSH_WAIT: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
          end else if (push_valid && accepting) begin
            state <= decided;
          end else if (push_valid) begin
            state <= IDLE;
          end
        end
        READ_WAIT: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
          end else if (read_done) begin
            state <= READ_LAST;
          end
        end
        default: begin
          if (accepting) begin
            state <= decided;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // track the written words
  always_ff @(posedge clk) begin
    if (!rst_n || !core_running) begin
      word0_written <= 1'b0;
      word1_written <= 1'b0;
    end else if (accepting && command_word && (error || push)) begin
      word0_written <= 1'b0;
      word1_written <= 1'b0;
    end else if (accepting) begin
      word0_written <= word0_written || write_word0;
      word1_written <= word1_written || write_word1;
    end
  end

  // capture the write data
  logic        pending_word0;
  logic        pending_word1;
  logic [31:0] word0;
  logic [31:0] word1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_word0 <= 1'b0;
      pending_word1 <= 1'b0;
    end else begin
      pending_word0 <= accepting && write_word0;
      pending_word1 <= accepting && write_word1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_word0) begin
      word0 <= ahb_hwdata;
    end
    if (pending_word1) begin
      word1 <= ahb_hwdata;
    end
  end

  assign push_data = {word0, word1, ahb_hwdata};

  // start a core-side read
  assign read_request = accepting && core_read;

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_address <= word_address;
    end
  end

  // return the read data
  logic [31:0] fabric_value;

  always_comb begin
    case (word_address)
      ADDRESS_ID: fabric_value = ID;
      ADDRESS_CONFIG: fabric_value = CONFIG;
      ADDRESS_STATUS: fabric_value = {29'd0, fifo_full, table_clear_done, core_running};
      default: fabric_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == READ_WAIT && read_done && core_running) begin
      ahb_hrdata <= read_data;
    end else if (accepting && !ahb_hwrite && !error && !core_register) begin
      ahb_hrdata <= fabric_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
