// Read scheduler: one beat of bank reads per cycle for the cell in progress.
// Beat 0 reads the head line and, when the head is inside a line, the next line too. Every
// later beat reads one new line. Lines past the queued bytes are not read. The pages that the
// head moved past are released one cycle after the last read of the cell was requested.
module slice_read_scheduler #(
  parameter  int QUEUES = 48,
  localparam int QW     = $clog2(QUEUES)
) (
  input  logic            clk,
  input  logic            reset_n,

  // decided cell
  input  logic            fire,
  input  logic [QW-1:0]   cell_queue,
  input  logic [3:0]      cell_beats,
  input  logic [8:0]      cell_bytes,
  input  logic [5:0]      cell_first_bytes,
  input  logic [4:0]      cell_shift,
  input  logic [2:0]      cell_line,
  input  logic            cell_two_lines,
  input  logic [7:0]      cell_head_page,
  input  logic [7:0]      cell_next_page,
  input  logic            cell_next_valid,
  input  logic [7:0]      cell_after_page,
  input  logic            cell_after_valid,
  input  logic [1:0]      cell_release_count,
  input  logic [7:0]      cell_release_first,
  input  logic [7:0]      cell_release_second,
  output logic            slot_free,

  // link fill
  input  logic            fill_valid,
  input  logic [QW-1:0]   fill_queue,
  input  logic [7:0]      fill_page,
  input  logic [7:0]      fill_link,

  // bank reads, one per bank
  output logic [3:0]      read_valid,
  output logic [4*8-1:0]  read_row,

  // beat for the rotator
  output logic            beat_valid,
  output logic            beat_first,
  output logic            beat_last,
  output logic [4:0]      beat_shift,
  output logic [1:0]      beat_low_bank,
  output logic            beat_low_carry,
  output logic [1:0]      beat_high_bank,
  output logic [5:0]      beat_bytes,
  output logic [QW-1:0]   beat_queue,
  output logic [2:0]      beat_length,

  // released pages
  output logic            release_valid,
  output logic [QW-1:0]   release_queue,
  output logic [1:0]      release_count,
  output logic [7:0]      release_first,
  output logic [7:0]      release_second
);

  // cell in progress
  logic [3:0]    left;
  logic [3:0]    line;
  logic [9:0]    end_offset;
  logic [9:0]    bytes_left;
  logic          aligned;
  logic [4:0]    shift;
  logic [QW-1:0] queue;
  logic [7:0]    page [3];
  logic          page_valid [3];
  logic [1:0]    free_count;
  logic [7:0]    free_first;
  logic [7:0]    free_second;

  assign slot_free = left == '0;

  // beat 0 lines
  logic [2:0] second_line;

  assign second_line = cell_line + 3'd1;

  function automatic logic [7:0] page_of(input logic [1:0] slot, input logic [7:0] head, input logic [7:0] next, input logic [7:0] after);
    case (slot)
      2'd0: page_of = head;
      2'd1: page_of = next;
      default: page_of = after;
    endcase
  endfunction

  // next beat of the cell in progress
  logic issue;
  logic line_needed;

  assign issue = left != '0;
  assign line_needed = 10'({line, 5'd0}) < end_offset;

  // link of a page that arrives after the charge
  // The decision charges a cell whose page's link is filled in the next cycle only when the
  // page's first line is read two or more cycles after the charge, so the fill is kept by then.
  logic fill_here;

  assign fill_here = fill_valid && fill_queue == queue;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left <= '0;
      read_valid <= '0;
      beat_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= '0;
      beat_valid <= 1'b0;
      release_valid <= 1'b0;
      if (fire) begin
        read_valid[cell_line[1:0]] <= 1'b1;
        // Rows by constant byte selects: a variable byte select of read_row
        // became a select with a negative start index in the sign-off tool's
        // netlist of the RTL, which its simulator reads wrongly.
        for (int b = 0; b < 4; b++) begin
          if (cell_line[1:0] == 2'(b)) begin
            read_row[8*b +: 8] <= page_of(2'(cell_line[2]), cell_head_page, cell_next_page, cell_after_page);
          end
        end
        if (cell_two_lines) begin
          read_valid[second_line[1:0]] <= 1'b1;
          for (int b = 0; b < 4; b++) begin
            if (second_line[1:0] == 2'(b)) begin
              read_row[8*b +: 8] <= page_of(2'(second_line[2]), cell_head_page, cell_next_page, cell_after_page);
            end
          end
        end
        beat_valid <= 1'b1;
        beat_first <= 1'b1;
        beat_last <= cell_beats == 4'd1;
        beat_shift <= cell_shift;
        beat_low_bank <= cell_line[1:0];
        beat_low_carry <= 1'b0;
        beat_high_bank <= second_line[1:0];
        beat_bytes <= cell_first_bytes;
        beat_queue <= cell_queue;
        beat_length <= 3'(cell_beats - 4'd1);
        left <= cell_beats - 4'd1;
        line <= {1'b0, cell_line} + 4'd1 + 4'(cell_two_lines);
        end_offset <= {2'b00, cell_line, cell_shift} + 10'(cell_bytes);
        bytes_left <= 10'(cell_bytes) - 10'd32;
        aligned <= cell_shift == '0;
        shift <= cell_shift;
        queue <= cell_queue;
        page[0] <= cell_head_page;
        page[1] <= cell_next_page;
        page[2] <= cell_after_page;
        page_valid[0] <= 1'b1;
        page_valid[1] <= cell_next_valid;
        page_valid[2] <= cell_after_valid;
        free_count <= cell_release_count;
        free_first <= cell_release_first;
        free_second <= cell_release_second;
        if (cell_beats == 4'd1) begin
          release_valid <= cell_release_count != '0;
          release_queue <= cell_queue;
          release_count <= cell_release_count;
          release_first <= cell_release_first;
          release_second <= cell_release_second;
        end
      end else if (issue) begin
        if (fill_here && !page_valid[1] && fill_page == page[0]) begin
          page[1] <= fill_link;
          page_valid[1] <= 1'b1;
        end
        if (fill_here && page_valid[1] && !page_valid[2] && fill_page == page[1]) begin
          page[2] <= fill_link;
          page_valid[2] <= 1'b1;
        end
        if (line_needed) begin
          read_valid[line[1:0]] <= 1'b1;
          for (int b = 0; b < 4; b++) begin
            if (line[1:0] == 2'(b)) begin
              read_row[8*b +: 8] <= page_of(line[3:2], page[0], page[1], page[2]);
            end
          end
        end
        beat_valid <= 1'b1;
        beat_first <= 1'b0;
        beat_last <= left == 4'd1;
        beat_shift <= shift;
        beat_low_bank <= line[1:0];
        beat_low_carry <= !aligned;
        beat_high_bank <= line[1:0];
        beat_bytes <= (bytes_left >= 10'd32) ? 6'd32 : 6'(bytes_left);
        beat_queue <= queue;
        beat_length <= '0;
        left <= left - 4'd1;
        line <= line + 4'd1;
        bytes_left <= bytes_left - 10'd32;
        if (left == 4'd1) begin
          release_valid <= free_count != '0;
          release_queue <= queue;
          release_count <= free_count;
          release_first <= free_first;
          release_second <= free_second;
        end
      end
    end
  end

  // check enable
  // Simulation starts this flop at 0, so no check judges the random state that
  // comes before the first reset. Synthesis drops it together with the checks.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(fire && issue)) else $error("cell decided while another cell is still reading");
      assert (!(issue && line_needed && line > 4'd11)) else $error("read past the page after next");
      assert (!(issue && line_needed && !page_valid[line[3:2]])) else $error("read of a line whose page is unknown");
      assert (!(fire && !cell_next_valid && (cell_line[2] || (cell_two_lines && second_line[2])))) else $error("first beat reads a page whose link is unknown");
    end
  end

endmodule
