// SPI slave in the spi_sck domain: frame decode, status byte and the request side of the register handshake.
module spi_slave
  import galah_pkg::*;
(
  input  logic        clk,                 // spi_sck, or core_clk in test mode
  input  logic        rst_n,               // rst_n pad, released on clk
  input  logic        pad_rst_n,           // rst_n pad, not synchronized
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [4:0]  status,              // core_ready, drained, lock, irq, bist_busy
  output logic        request,             // toggle
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,         // toggle
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    PHASE_COMMAND,
    PHASE_ADDRESS,
    PHASE_DUMMY,
    PHASE_WORD,
    PHASE_IGNORE
  } phase_t;

  logic        armed;
  logic        select_edge;
  logic        armed_clk;
  logic        frame_rst_n;
  phase_t      phase;
  logic [4:0]  bit_index;
  logic [30:0] shift_in;
  logic [30:0] shift_out;
  logic        frame_read;
  logic        frame_write;
  logic [15:0] word_address;
  logic [4:0]  status_sync;
  logic        acknowledge_sync;
  logic        idle;
  logic [7:0]  command;
  logic [15:0] address;
  logic [31:0] word;
  logic        last_command_bit;
  logic        last_address_bit;
  logic        last_dummy_bit;
  logic        last_word_bit;
  logic        issue_read;
  logic        issue_write;
  logic        issue;
  logic        load_response;
  logic        miso_next;
  logic        miso_inverted;
  logic        miso_enable;

  // FRAME RESET
  // The armed flag is set by the fall of spi_cs_n that starts a frame while
  // rst_n is high, and cleared by rst_n. A frame that rst_n cut is ignored to
  // its end, and the next frame is taken. spi_sck is stopped between frames, so
  // the select itself clocks the flag; scan shifts it on the test clock.
  assign select_edge = !spi_cs_n;

  clock_mux u_armed_clock_mux (
    .clk0(select_edge),
    .clk1(clk),
    .select(test_mode),
    .clk_out(armed_clk)
  );

  always_ff @(posedge armed_clk or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  assign frame_rst_n = test_mode ? pad_rst_n : (pad_rst_n && armed && !spi_cs_n);

  // MISO drives data from the falling edge of spi_cs_n because the host
  // samples the first status bit on the first rising edge, and is held low
  // otherwise. The enable is one gate to keep that path short; the armed flag
  // already falls with rst_n in a frame.
  assign miso_enable = !test_mode && armed && !spi_cs_n;

  // STATUS AND ACKNOWLEDGE SYNCHRONIZERS
  sync_bits #(
    .WIDTH(5)
  ) u_status_sync (
    .clk(clk),
    .rst_n(frame_rst_n),
    .d(status),
    .q(status_sync)
  );

  sync_bits #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign idle = acknowledge_sync == request;

  // FIELD DECODE
  assign command = {shift_in[6:0], spi_mosi};
  assign address = {shift_in[14:0], spi_mosi};
  assign word = {shift_in[30:0], spi_mosi};

  assign last_command_bit = phase == PHASE_COMMAND && bit_index == 5'd7;
  assign last_address_bit = phase == PHASE_ADDRESS && bit_index == 5'd15;
  assign last_dummy_bit = phase == PHASE_DUMMY && bit_index == 5'd7;
  assign last_word_bit = phase == PHASE_WORD && bit_index == 5'd31;

  // A read fetches each word eight edges before its first bit is launched,
  // which leaves the core 320 ns at 25 MHz.
  assign issue_read = frame_read && (last_address_bit || (phase == PHASE_WORD && bit_index == 5'd23));
  assign issue_write = frame_write && last_word_bit;
  assign issue = (issue_read || issue_write) && idle;
  assign load_response = frame_read && (last_dummy_bit || last_word_bit);

  // FRAME STATE
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= PHASE_COMMAND;
      bit_index <= '0;
      shift_in <= '0;
      frame_read <= 1'b0;
      frame_write <= 1'b0;
      word_address <= '0;
    end else begin
      shift_in <= word[30:0];
      bit_index <= bit_index + 5'd1;

      unique case (phase)
        PHASE_COMMAND: begin
          if (last_command_bit) begin
            bit_index <= '0;
            frame_read <= command == SPI_READ;
            frame_write <= command == SPI_WRITE;
            if (command == SPI_READ || command == SPI_WRITE) begin
              phase <= PHASE_ADDRESS;
            end else begin
              phase <= PHASE_IGNORE;
            end
          end
        end

        PHASE_ADDRESS: begin
          if (last_address_bit) begin
            bit_index <= '0;
            if (frame_read) begin
              word_address <= address + 16'd1;
              phase <= PHASE_DUMMY;
            end else begin
              word_address <= address;
              phase <= PHASE_WORD;
            end
          end
        end

        PHASE_DUMMY: begin
          if (last_dummy_bit) begin
            bit_index <= '0;
            phase <= PHASE_WORD;
          end
        end

        PHASE_WORD: begin
          if (issue_read || issue_write) begin
            word_address <= word_address + 16'd1;
          end
        end

        default: begin
          bit_index <= '0;
        end
      endcase
    end
  end

  // MISO
  // MISO is launched on the rising edge and sampled by the host one clock
  // later. Bits 4 to 0 of the status byte leave the synchronizers after the
  // frame's first two edges, and the three bits before them are constant.
  always_comb begin
    miso_next = 1'b0;
    if (phase == PHASE_COMMAND) begin
      unique case (bit_index)
        5'd1: miso_next = 1'b1;
        5'd2: miso_next = status_sync[4];
        5'd3: miso_next = status_sync[3];
        5'd4: miso_next = status_sync[2];
        5'd5: miso_next = status_sync[1];
        5'd6: miso_next = status_sync[0];
        default: miso_next = 1'b0;
      endcase
    end else if (load_response) begin
      miso_next = response_data[31];
    end else if (phase == PHASE_WORD && frame_read) begin
      miso_next = shift_out[30];
    end
  end

  // MISO is held inverted so that every frame register resets to zero, the
  // state that a two-state simulator starts from when spi_cs_n is high from
  // time zero and the frame reset never falls.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_inverted <= 1'b0;
      shift_out <= '0;
    end else begin
      miso_inverted <= !miso_next;
      if (load_response) begin
        shift_out <= response_data[30:0];
      end else begin
        shift_out <= {shift_out[29:0], 1'b0};
      end
    end
  end

  assign spi_miso = miso_enable && !miso_inverted;

  // REQUEST
  // The toggle and held fields reset on rst_n only, so that a frame ended by
  // spi_cs_n never changes a request the core has not yet taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else if (issue) begin
      request <= !request;
      request_write <= issue_write;
      request_address <= last_address_bit ? address : word_address;
      request_data <= word;
    end
  end

  // HANDSHAKE CHECKS
  // The linter counts a reset under disable iff as data once the property
  // samples past values, so that warning is off for the checks alone.
  // verilator lint_off SYNCASYNCNET
  property request_after_acknowledge;
    @(posedge clk) disable iff (!rst_n)
    (request != $past(request)) |-> $past(idle);
  endproperty

  property held_while_pending;
    @(posedge clk) disable iff (!rst_n)
    (request == $past(request)) |-> $stable(request_write) && $stable(request_address) && $stable(request_data);
  endproperty

  property response_acknowledged;
    @(posedge clk) disable iff (!rst_n || !frame_rst_n)
    load_response |-> idle;
  endproperty

  assert property (request_after_acknowledge);
  assert property (held_while_pending);
  assert property (response_acknowledged);
  // verilator lint_on SYNCASYNCNET

endmodule
