// Flash update window

module flash_window (
  input  logic        clk,
  input  logic        rst,

  // register side
  input  logic        write_en,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [15:0] read_address,
  output logic [31:0] read_data,
  output logic        busy,
  output logic        refused,

  // flash pins
  output logic        flash_clock,
  output logic        flash_cs_n,
  output logic [3:0]  flash_io_out,
  output logic [3:0]  flash_io_oe,
  input  logic [3:0]  flash_io_in
);

  localparam logic [15:0] ADDR_ADDRESS = 16'h0020;
  localparam logic [15:0] ADDR_COMMAND = 16'h0021;
  localparam logic [15:0] ADDR_STATUS  = 16'h0022;
  localparam logic [9:0]  BUFFER_BASE  = 10'h001;

  localparam logic [7:0] OP_PROGRAM      = 8'h02;
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_READ_STATUS1 = 8'h05;
  localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OP_ERASE_4K     = 8'h20;
  localparam logic [7:0] OP_READ_STATUS2 = 8'h35;
  localparam logic [7:0] OP_READ_ID      = 8'h9F;
  localparam logic [7:0] OP_ERASE_64K    = 8'hD8;

  localparam logic [6:0] MAX_WORDS  = 7'd64;
  localparam logic [3:0] GAP_CYCLES = 4'd8;

  // status register 1 bits 6:2 (SEC, TB, BP2, BP1, BP0) of the protected upper half
  localparam logic [4:0] STATUS1_PROTECTED = 5'b00110;

  typedef enum logic [2:0] {IDLE, HEADER, DATA, TAIL, GAP} state_t;

  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  state_t      state;
  logic [23:0] flash_address;
  logic        status1_ok, status2_ok;
  logic        protection_confirmed;

  assign protection_confirmed = status1_ok && status2_ok;

  // decode the window's addresses
  logic write_address_reg, write_command, write_buffer;
  logic read_buffer;

  assign write_address_reg = write_en && !rst && write_address == ADDR_ADDRESS;
  assign write_command     = write_en && !rst && write_address == ADDR_COMMAND;
  assign write_buffer      = write_en && !rst && write_address[15:6] == BUFFER_BASE;
  assign read_buffer       = read_en && read_address[15:6] == BUFFER_BASE;

  // filter the command
  logic [7:0] new_opcode;
  logic       new_with_address;
  logic [6:0] new_words;
  logic       new_to_flash;
  logic       passed_opcode, modifies_flash, accept;

  assign new_opcode       = write_data[7:0];
  assign new_with_address = write_data[8];
  assign new_words        = write_data[15:9];
  assign new_to_flash     = write_data[16];

  always_comb begin
    passed_opcode  = 1'b0;
    modifies_flash = 1'b0;
    case (new_opcode)
      OP_READ, OP_READ_STATUS1, OP_READ_STATUS2, OP_WRITE_ENABLE, OP_READ_ID:
        passed_opcode = 1'b1;
      OP_PROGRAM, OP_ERASE_4K, OP_ERASE_64K: begin
        passed_opcode  = 1'b1;
        modifies_flash = 1'b1;
      end
      default: ;
    endcase
  end

  // The golden region is the upper half, so bit 23 alone decides. Pages, 4 KB sectors and 64 KB
  // blocks are all aligned to 0x800000, so nothing started below it can reach it.
  assign accept = write_command && !busy && passed_opcode && new_words <= MAX_WORDS
               && !(modifies_flash && (!new_with_address || flash_address[23] || !protection_confirmed));

  // keep the address and the command
  logic [7:0] opcode;
  logic       to_flash;

  always_ff @(posedge clk) begin
    if (rst) begin
      flash_address <= '0;
      refused       <= 1'b0;
    end else begin
      if (write_address_reg && !busy) flash_address <= write_data[23:0];
      if (write_command) refused <= !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      opcode   <= new_opcode;
      to_flash <= new_to_flash;
    end
  end

  // hold the page
  // The sequencer owns both ports while busy and the host owns them otherwise, so a read and a
  // write of one word never meet except from a host that issues both in one cycle.
  (* ram_style = "block", no_rw_check *)
  logic [31:0] buffer [64];

  logic        buffer_we, buffer_re;
  logic [5:0]  buffer_write_index, buffer_read_index;
  logic [31:0] buffer_write_word, buffer_q;

  logic        fetch, store;
  logic [5:0]  word_index;
  logic [31:0] received;

  assign buffer_we          = busy ? store : write_buffer;
  assign buffer_write_index = busy ? word_index : write_address[5:0];
  assign buffer_write_word  = busy ? received : write_data;
  assign buffer_re          = busy ? fetch : read_buffer;
  assign buffer_read_index  = busy ? word_index + {5'd0, state == DATA} : read_address[5:0];

  always_ff @(posedge clk) begin
    if (buffer_we) buffer[buffer_write_index] <= buffer_write_word;
    if (buffer_re) buffer_q <= buffer[buffer_read_index];
  end

  // answer register reads
  logic        read_from_buffer;
  logic [31:0] read_register;

  always_ff @(posedge clk) begin
    read_from_buffer <= read_buffer && !busy;
    if (read_en) begin
      case (read_address)
        ADDR_ADDRESS: read_register <= {8'd0, flash_address};
        ADDR_STATUS:  read_register <= {29'd0, protection_confirmed, refused, busy};
        default:      read_register <= '0;
      endcase
    end
  end

  assign read_data = read_from_buffer ? buffer_q : read_register;

  // shift the command out and the data in
  // Each bit takes four core cycles. The clock is high in phases 2 and 3, IO0 changes with the
  // falling edge, and IO1 is taken at the start of phase 3, 33 ns after the falling edge, to leave
  // room for the delay of the USRMCLK path.
  logic [1:0]  phase;
  logic [4:0]  bits_left;
  logic [6:0]  words_left;
  logic [3:0]  gap_left;
  logic [31:0] transmit;
  logic [30:0] shift_in;
  logic        input_bit;
  logic        bit_end, last_bit;

  assign bit_end  = phase == 2'd3;
  assign last_bit = bits_left == 5'd0;
  assign fetch    = to_flash && phase == 2'd0 && last_bit
                 && (state == HEADER || (state == DATA && words_left != 7'd1));
  assign store    = state == DATA && !to_flash && bit_end && last_bit;
  assign received = swap_bytes({shift_in, input_bit});

  always_ff @(posedge clk) input_bit <= flash_io_in[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      busy        <= 1'b0;
      flash_cs_n  <= 1'b1;
      flash_clock <= 1'b0;
      transmit    <= '1;
      phase       <= '0;
      gap_left    <= '0;
      status1_ok  <= 1'b0;
      status2_ok  <= 1'b0;
    end else begin
      case (state)
        IDLE: if (accept) begin
          state      <= HEADER;
          busy       <= 1'b1;
          flash_cs_n <= 1'b0;
          phase      <= '0;
          bits_left  <= new_with_address ? 5'd31 : 5'd7;
          words_left <= new_words;
          word_index <= '0;
          transmit   <= {new_opcode, new_with_address ? flash_address : 24'hFF_FFFF};
        end

        HEADER, DATA: begin
          phase       <= phase + 1'b1;
          flash_clock <= phase == 2'd1 || phase == 2'd2;
          if (bit_end) begin
            transmit  <= {transmit[30:0], 1'b1};
            shift_in  <= {shift_in[29:0], input_bit};
            bits_left <= bits_left - 1'b1;
          end

          // start the next word or end the command
          if (bit_end && last_bit) begin
            if (state == DATA) begin
              word_index <= word_index + 1'b1;
              words_left <= words_left - 1'b1;
            end
            if (state == DATA && word_index == '0 && !to_flash && opcode == OP_READ_STATUS1)
              status1_ok <= received[6:2] == STATUS1_PROTECTED;
            if (state == DATA && word_index == '0 && !to_flash && opcode == OP_READ_STATUS2)
              status2_ok <= !received[6];

            if (state == HEADER ? words_left == '0 : words_left == 7'd1) begin
              state <= TAIL;
              phase <= '0;
            end else begin
              state    <= DATA;
              transmit <= to_flash ? swap_bytes(buffer_q) : '1;
            end
          end
        end

        // raise CS# two cycles after the last falling edge
        TAIL: begin
          phase <= phase + 1'b1;
          if (phase == 2'd1) begin
            state      <= GAP;
            flash_cs_n <= 1'b1;
            gap_left   <= GAP_CYCLES - 1'b1;
          end
        end

        // hold CS# high long enough for the flash's deselect time
        GAP: begin
          gap_left <= gap_left - 1'b1;
          if (gap_left == '0) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (buffer_we && buffer_re && buffer_write_index == buffer_read_index)
      $error("buffer word %0d read and written in one cycle", buffer_write_index);
  end
`endif

  // release IO1 and hold WP# and HOLD# high
  assign flash_io_out = {2'b11, 1'b0, transmit[31]};
  assign flash_io_oe  = 4'b1101;

endmodule
