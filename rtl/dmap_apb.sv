// APB registers and clock crossing

module dmap_apb (
    input  logic        pclk,
    input  logic        pclk_reset,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        clk,
    input  logic        clk_reset,
    input  logic        sym_framing,
    input  logic        pri_framing,
    output logic [7:0]  settings_gain,
    output logic [4:0]  settings_clip,
    output logic        settings_valid
);

    localparam logic [31:0] ID_VALUE = 32'h444D_4150;
    localparam logic [12:0] FRAME_CFG_RESET = 13'h1F10;
    localparam logic [1:0] ADDRESS_ID = 2'd0;
    localparam logic [1:0] ADDRESS_FRAME_CFG = 2'd1;
    localparam logic [1:0] ADDRESS_STATUS = 2'd2;
    localparam logic [1:0] ADDRESS_CFG_STATE = 2'd3;

    // APB input registers
    logic        psel_q;
    logic        penable_q;
    logic        pwrite_q;
    logic [11:0] paddr_q;
    logic [12:0] pwdata_q;

    always_ff @(posedge pclk) begin
        psel_q <= apb_psel;
        penable_q <= apb_penable;
        pwrite_q <= apb_pwrite;
        paddr_q <= apb_paddr;
        pwdata_q <= apb_pwdata[12:0];
    end

    // Access phase from the registered inputs
    // A setup phase last cycle, or an access phase that did not complete,
    // means this cycle is an access phase with the same address and data.
    logic       pready_q;
    logic       pready_seen;
    logic       access;
    logic       complete;
    logic       mapped;
    logic [1:0] register_index;

    assign apb_pready = pready_q & !pclk_reset;
    assign access = psel_q & (!penable_q | !pready_seen);
    assign complete = access & apb_pready;
    assign mapped = (paddr_q[11:4] == 8'd0) & (paddr_q[1:0] == 2'd0);
    assign register_index = paddr_q[3:2];

    always_ff @(posedge pclk) begin
        if (pclk_reset) begin
            pready_q <= 1'b0;
            pready_seen <= 1'b0;
        end else begin
            pready_q <= 1'b1;
            pready_seen <= apb_pready;
        end
    end

    // Register writes
    logic       cfg_write;
    logic [1:0] status_clear;

    assign cfg_write = complete & pwrite_q & mapped & (register_index == ADDRESS_FRAME_CFG);
    assign status_clear = (complete & pwrite_q & mapped & (register_index == ADDRESS_STATUS)) ? pwdata_q[1:0] : 2'b00;

    // Settings handshake, pclk side
    logic [12:0] frame_cfg;
    logic [12:0] settings_held;
    logic        settings_request;
    logic        settings_ack_sync;
    logic        held_is_latest;
    logic        applied;
    logic        settings_load;
    logic        settings_done;

    assign settings_load = !settings_request & !settings_ack_sync;
    assign settings_done = settings_request & settings_ack_sync;

    always_ff @(posedge pclk) begin
        if (pclk_reset) begin
            frame_cfg <= FRAME_CFG_RESET;
            settings_request <= 1'b0;
            held_is_latest <= 1'b0;
            applied <= 1'b0;
        end else begin
            if (settings_load) begin
                settings_request <= 1'b1;
                held_is_latest <= 1'b1;
            end
            if (settings_done) begin
                settings_request <= 1'b0;
                applied <= held_is_latest;
            end
            if (cfg_write) begin
                frame_cfg <= pwdata_q[12:0];
                held_is_latest <= 1'b0;
                applied <= 1'b0;
            end
        end
    end

    always_ff @(posedge pclk) begin
        if (settings_load) begin
            settings_held <= frame_cfg;
        end
    end

    // Status handshake, pclk side
    logic [1:0] status;
    logic [1:0] status_held;
    logic       status_request_sync;
    logic       status_ack;
    logic       status_capture;
    logic [1:0] status_set;

    assign status_capture = status_request_sync & !status_ack;
    assign status_set = status_capture ? status_held : 2'b00;

    always_ff @(posedge pclk) begin
        if (pclk_reset) begin
            status <= 2'b00;
            status_ack <= 1'b0;
        end else begin
            status <= (status & ~status_clear) | status_set;
            status_ack <= status_request_sync;
        end
    end

    // Read data
    logic [31:0] read_value;

    always_comb begin
        case (register_index)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_FRAME_CFG: read_value = {19'd0, frame_cfg};
            ADDRESS_STATUS: read_value = {30'd0, status};
            ADDRESS_CFG_STATE: read_value = {31'd0, applied};
            default: read_value = 32'd0;
        endcase
    end

    assign apb_prdata = (access & mapped & !pwrite_q) ? read_value : 32'd0;
    assign apb_pslverr = access & !mapped;

    // Settings handshake, clk side
    logic settings_request_sync;
    logic settings_ack;
    logic settings_capture;

    assign settings_capture = settings_request_sync & !settings_ack;

    // A clk reset alone must not take the acknowledge down while the
    // synchronized request is still high: the pclk side would read that as
    // the end of its transfer, start the next one, and take the acknowledge
    // raised after the reset as the answer to it. During the reset the
    // acknowledge may only fall, and only with the request; it does not rise,
    // since nothing is captured. At power-up the request is low once presetn
    // has been low for its minimum length (specification, section 8.3), which
    // clears the acknowledge.
    always_ff @(posedge clk) begin
        if (clk_reset) begin
            settings_ack <= settings_ack & settings_request_sync;
            settings_valid <= 1'b0;
        end else begin
            settings_ack <= settings_request_sync;
            if (settings_capture) begin
                settings_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (settings_capture) begin
            settings_gain <= settings_held[7:0];
            settings_clip <= settings_held[12:8];
        end
    end

    // Status handshake, clk side
    logic [1:0] status_pending;
    logic [1:0] status_events;
    logic       status_request;
    logic       status_ack_sync;
    logic       status_load;

    // Status guard after a clk reset
    // A clk reset drops the request, which the pclk side may still see high
    // in its synchronizer, or may have acknowledged without the clk side
    // seeing it. A new request raised before the pclk side has seen the old
    // one fall would merge with it: the pclk side would capture the held
    // register while it changes and acknowledge once for both. The guard
    // holds back the first load after a clk reset until the old request's
    // fall has passed the pclk synchronizer and any acknowledge has fallen
    // and passed the clk synchronizer: three pclk periods of at most
    // 10.05 ns and two clk cycles, 32.2 ns. It counts from the release, so
    // the reset's own length is further margin.
    localparam int STATUS_GUARD_CYCLES = 40;
    localparam int STATUS_GUARD_WIDTH = $clog2(STATUS_GUARD_CYCLES + 1);

    logic [STATUS_GUARD_WIDTH-1:0] status_guard;

    always_ff @(posedge clk) begin
        if (clk_reset) begin
            status_guard <= STATUS_GUARD_WIDTH'(STATUS_GUARD_CYCLES);
        end else if (status_guard != '0) begin
            status_guard <= status_guard - 1'b1;
        end
    end

    assign status_events = {pri_framing, sym_framing};
    assign status_load = !status_request & !status_ack_sync & (status_pending != 2'b00)
                       & (status_guard == '0);

    always_ff @(posedge clk) begin
        if (clk_reset) begin
            status_pending <= 2'b00;
            status_request <= 1'b0;
        end else begin
            if (status_load) begin
                status_pending <= status_events;
                status_request <= 1'b1;
            end else begin
                status_pending <= status_pending | status_events;
                if (status_ack_sync) begin
                    status_request <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (status_load) begin
            status_held <= status_pending;
        end
    end

    // Synchronizers
    dmap_sync u_settings_request_sync (
        .clk(clk),
        .data_in(settings_request),
        .data_out(settings_request_sync)
    );

    dmap_sync u_settings_ack_sync (
        .clk(pclk),
        .data_in(settings_ack),
        .data_out(settings_ack_sync)
    );

    dmap_sync u_status_request_sync (
        .clk(pclk),
        .data_in(status_request),
        .data_out(status_request_sync)
    );

    dmap_sync u_status_ack_sync (
        .clk(clk),
        .data_in(status_ack),
        .data_out(status_ack_sync)
    );

endmodule
