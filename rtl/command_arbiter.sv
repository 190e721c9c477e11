// Command queue

module command_arbiter (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          cmd_push,
    input  logic [31:0]   cmd_word,
    output logic [3:0]    cmd_free,
    output logic          rake_cmd_valid,
    input  logic          rake_cmd_ready,
    output logic [31:0]   rake_cmd_data
);

    localparam int QUEUE_DEPTH = 10;
    localparam int TOTAL = QUEUE_DEPTH + 1;

    logic [23:0] queue [QUEUE_DEPTH];
    logic [3:0]  read_pointer;
    logic [3:0]  write_pointer;
    logic [3:0]  count;
    logic [23:0] out_data;
    logic        out_valid;

    logic        out_load;
    logic        queue_read;
    logic        queue_write;
    logic        bypass;
    logic [3:0]  count_next;
    logic        out_valid_next;

    // control the output stage
    // The output register advances on rake_cmd_ready at the pin. A registered
    // ready would halve the command rate, because the register could not learn
    // of a transfer before the edge that makes it.
    assign out_load = !out_valid || rake_cmd_ready;
    assign queue_read = out_load && (count != 4'd0);
    assign bypass = out_load && (count == 4'd0) && cmd_push;
    assign queue_write = cmd_push && !bypass;
    assign out_valid_next = out_load ? (queue_read || bypass) : 1'b1;
    assign count_next = count + {3'd0, queue_write} - {3'd0, queue_read};

    // store the queue
    logic [QUEUE_DEPTH-1:0] entry_clock;

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
        clock_gate u_entry_gate (
            .clk        (clk),
            .enable     (queue_write && (write_pointer == entry[3:0])),
            .test_enable(test_mode),
            .gated_clk  (entry_clock[entry])
        );

        logic [23:0] entry_word;

        always_ff @(posedge entry_clock[entry]) begin
            entry_word <= cmd_word[23:0];
        end

        assign queue[entry] = entry_word;
    end

    // track pointers and occupancy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
            out_valid     <= 1'b0;
            cmd_free      <= 4'(TOTAL);
        end else begin
            if (queue_read) begin
                read_pointer <= (read_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
            end
            if (queue_write) begin
                write_pointer <= (write_pointer == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
            end
            count     <= count_next;
            out_valid <= out_valid_next;
            cmd_free  <= 4'(TOTAL) - count_next - {3'd0, out_valid_next};
        end
    end

    // load the output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
        end else if (queue_read) begin
            out_data <= queue[read_pointer];
        end else if (bypass) begin
            out_data <= cmd_word[23:0];
        end
    end

    assign rake_cmd_valid = out_valid;
    assign rake_cmd_data = {8'd0, out_data};

    // check for overflow
    assert property (@(posedge clk) disable iff (!rst_n) cmd_push |-> (count != 4'(QUEUE_DEPTH)) || bypass || queue_read);

endmodule
