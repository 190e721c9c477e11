// APB slave and register bank

module apb_registers (
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         test_mode,

    // APB3 slave
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // configuration and its change strobe
    output logic [160:0] configuration,
    output logic         configuration_written,

    // accesses answered by the core
    output logic         access_request,
    output logic [1:0]   access_kind,
    output logic [2:0]   access_select,
    output logic [9:0]   access_addr,
    output logic [63:0]  access_wdata,
    input  logic         access_done,
    input  logic [63:0]  access_rdata
);

    localparam logic [1:0] KIND_STATUS = 2'd0;
    localparam logic [1:0] KIND_READ   = 2'd1;

    // writable registers, one select bit each
    localparam int SELECT_LOOP_GAIN      = 0;
    localparam int SELECT_LOCK           = 1;
    localparam int SELECT_FILTER         = 2;
    localparam int SELECT_DROP           = 3;
    localparam int SELECT_GUARD          = 4;
    localparam int SELECT_DEFAULT_TARGET = 5;
    localparam int SELECT_DEFAULT_STEPS  = 6;
    localparam int SELECT_DEFAULT_CLAMPS = 7;
    localparam int SELECT_MEM_ADDR       = 8;
    localparam int SELECT_MEM_WDATA_LO   = 9;
    localparam int SELECT_MEM_WDATA_HI   = 10;
    localparam int SELECTS               = 11;

    function automatic logic [31:0] reset_value(input int select);
        case (select)
            SELECT_LOOP_GAIN:      reset_value = 32'h0000_0420;
            SELECT_LOCK:           reset_value = 32'h0083_0400;
            SELECT_FILTER:         reset_value = 32'h0200_0032;
            SELECT_DROP:           reset_value = 32'h0000_0040;
            SELECT_GUARD:          reset_value = 32'h0000_0100;
            SELECT_DEFAULT_TARGET: reset_value = 32'h0000_0200;
            SELECT_DEFAULT_STEPS:  reset_value = 32'h006E_2A85;
            SELECT_DEFAULT_CLAMPS: reset_value = 32'h0000_60E0;
            default:               reset_value = 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] field_mask(input int select);
        case (select)
            SELECT_LOCK:           field_mask = 32'h00FF_FFFF;
            SELECT_FILTER:         field_mask = 32'hFFFF_00FF;
            SELECT_GUARD:          field_mask = 32'h0001_FFFF;
            SELECT_DEFAULT_STEPS:  field_mask = 32'hFFFF_FFFF;
            SELECT_MEM_ADDR:       field_mask = 32'h0003_FF07;
            SELECT_MEM_WDATA_LO:   field_mask = 32'hFFFF_FFFF;
            SELECT_MEM_WDATA_HI:   field_mask = 32'hFFFF_FFFF;
            default:               field_mask = 32'h0000_FFFF;
        endcase
    endfunction

    // register words, unused bits held at zero
    logic [31:0] register_word [SELECTS];
    logic [2:0]  mem_memory;
    logic [63:0] mem_rdata;

    // decode the first cycle of a transfer from the pins
    logic        start;
    logic        active;
    logic [31:0] read_value;
    logic        read_defined;
    logic        write_defined;
    logic [SELECTS-1:0] write_decode;
    logic        status_read;
    logic        command_write;
    logic        command_valid;
    logic        decode_error;

    // A transfer starts at the first psel that the slave sees, normally its
    // setup phase. A setup phase in the two cycles after presetn rises falls
    // in the reset synchronizer's delay, so it starts in the access phase and
    // takes one wait state instead of hanging.
    assign start = psel & ~active;

    always_comb begin
        read_value    = '0;
        read_defined  = 1'b1;
        write_defined = 1'b1;
        write_decode  = '0;
        status_read   = 1'b0;
        command_write = 1'b0;
        case (paddr)
            12'h000: begin
                read_value    = 32'h554C5450;
                write_defined = 1'b0;
            end
            12'h004: begin
                read_value = register_word[SELECT_LOOP_GAIN];
                write_decode[SELECT_LOOP_GAIN] = 1'b1;
            end
            12'h008: begin
                read_value = register_word[SELECT_LOCK];
                write_decode[SELECT_LOCK] = 1'b1;
            end
            12'h00C: begin
                read_value = register_word[SELECT_FILTER];
                write_decode[SELECT_FILTER] = 1'b1;
            end
            12'h010: begin
                read_value = register_word[SELECT_DROP];
                write_decode[SELECT_DROP] = 1'b1;
            end
            12'h014: begin
                read_value = register_word[SELECT_GUARD];
                write_decode[SELECT_GUARD] = 1'b1;
            end
            12'h018: begin
                read_value = register_word[SELECT_DEFAULT_TARGET];
                write_decode[SELECT_DEFAULT_TARGET] = 1'b1;
            end
            12'h01C: begin
                read_value = register_word[SELECT_DEFAULT_STEPS];
                write_decode[SELECT_DEFAULT_STEPS] = 1'b1;
            end
            12'h020: begin
                read_value = register_word[SELECT_DEFAULT_CLAMPS];
                write_decode[SELECT_DEFAULT_CLAMPS] = 1'b1;
            end
            12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058: begin
                status_read   = 1'b1;
                write_defined = 1'b0;
            end
            12'h080: begin
                read_value = register_word[SELECT_MEM_ADDR];
                write_decode[SELECT_MEM_ADDR] = 1'b1;
            end
            12'h084: begin
                read_value = register_word[SELECT_MEM_WDATA_LO];
                write_decode[SELECT_MEM_WDATA_LO] = 1'b1;
            end
            12'h088: begin
                read_value = register_word[SELECT_MEM_WDATA_HI];
                write_decode[SELECT_MEM_WDATA_HI] = 1'b1;
            end
            12'h08C: begin
                command_write = 1'b1;
                write_defined = 1'b0;
            end
            12'h090: begin
                read_value    = mem_rdata[31:0];
                write_defined = 1'b0;
            end
            12'h094: begin
                read_value    = mem_rdata[63:32];
                write_defined = 1'b0;
            end
            default: begin
                read_defined  = 1'b0;
                write_defined = 1'b0;
            end
        endcase
    end

    // check a command against the selected memory
    always_comb begin
        command_valid = 1'b0;
        if (pwdata == 32'd1) begin
            command_valid = mem_memory <= 3'd5;
        end else if (pwdata == 32'd2) begin
            command_valid = (mem_memory == 3'd0) | (mem_memory == 3'd5);
        end
    end

    assign decode_error = pwrite ? ~(write_defined | (command_write & command_valid)) : ~read_defined;

    // respond to the start of a transfer or to the core's answer
    logic [SELECTS-1:0] write_select;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            pready         <= 1'b0;
            pslverr        <= 1'b0;
            prdata         <= '0;
            write_select   <= '0;
            active         <= 1'b0;
            access_request <= 1'b0;
            access_kind    <= KIND_STATUS;
            access_select  <= '0;
        end else begin
            write_select <= '0;
            active       <= psel & ~(penable & pready);
            if (start) begin
                if (decode_error) begin
                    pready  <= 1'b1;
                    pslverr <= 1'b1;
                    prdata  <= '0;
                end else if (status_read & ~pwrite) begin
                    pready         <= 1'b0;
                    pslverr        <= 1'b0;
                    access_request <= 1'b1;
                    access_kind    <= KIND_STATUS;
                    access_select  <= paddr[4:2];
                end else if (command_write & pwrite) begin
                    pready         <= 1'b0;
                    pslverr        <= 1'b0;
                    access_request <= 1'b1;
                    access_kind    <= pwdata[1:0];
                    access_select  <= mem_memory;
                end else begin
                    pready       <= 1'b1;
                    pslverr      <= 1'b0;
                    prdata       <= pwrite ? 32'd0 : read_value;
                    write_select <= pwrite ? write_decode : '0;
                end
            end else if (access_done & access_request) begin
                pready         <= 1'b1;
                pslverr        <= 1'b0;
                prdata         <= (access_kind == KIND_STATUS) ? access_rdata[31:0] : 32'd0;
                access_request <= 1'b0;
            end else begin
                pready  <= 1'b0;
                pslverr <= 1'b0;
            end
        end
    end

    // write each register through its own clock gate
    for (genvar index = 0; index < SELECTS; index++) begin : g_register
        localparam logic [31:0] RESET = reset_value(index);
        localparam logic [31:0] MASK  = field_mask(index);

        logic        register_clk;
        logic [31:0] word;

        // Run the gated clock during reset, so that a simulation that starts
        // with the reset already low still loads the reset value.
        clock_gate u_gate (
            .clk        (pclk),
            .enable     (write_select[index] | ~rst_n),
            .test_enable(test_mode),
            .gated_clk  (register_clk)
        );

        // Hold the word unless selected, because test_mode opens the gate.
        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= RESET;
            end else if (write_select[index]) begin
                word <= pwdata & MASK;
            end
        end

        assign register_word[index] = word;
    end

    assign configuration_written = |write_select[SELECT_DEFAULT_CLAMPS:SELECT_LOOP_GAIN];

    assign configuration = {register_word[SELECT_GUARD][16],
                            register_word[SELECT_DEFAULT_CLAMPS][15:0],
                            register_word[SELECT_DEFAULT_STEPS],
                            register_word[SELECT_DEFAULT_TARGET][15:0],
                            register_word[SELECT_GUARD][15:0],
                            register_word[SELECT_DROP][15:0],
                            register_word[SELECT_FILTER][31:16],
                            register_word[SELECT_FILTER][7:0],
                            register_word[SELECT_LOCK][23:0],
                            register_word[SELECT_LOOP_GAIN][15:0]};

    // command fields
    assign mem_memory   = register_word[SELECT_MEM_ADDR][2:0];
    assign access_addr  = register_word[SELECT_MEM_ADDR][17:8];
    assign access_wdata = {register_word[SELECT_MEM_WDATA_HI], register_word[SELECT_MEM_WDATA_LO]};

    // keep the word of the last indirect read
    logic rdata_enable;
    logic rdata_clk;

    assign rdata_enable = (access_done & access_request & (access_kind == KIND_READ)) | ~rst_n;

    clock_gate u_rdata_gate (
        .clk        (pclk),
        .enable     (rdata_enable),
        .test_enable(test_mode),
        .gated_clk  (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rdata <= '0;
        end else if (rdata_enable) begin
            mem_rdata <= access_rdata;
        end
    end

endmodule
