// Bentbill-SSW top level

module ssw #(
    parameter int TRACKERS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [47:0] adc_data,
    input  logic        adc_valid,
    output logic [23:0] wcs_freq_word,
    output logic        wcs_freq_valid,
    output logic [15:0] srv_pos_err,
    output logic [8:0]  srv_pos_spiral,
    output logic        srv_pos_valid,
    input  logic        pclk,
    input  logic        presetn,
    input  logic [12:0] apb_addr,
    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,
    output logic        apb_irq,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Resets
    logic core_rst_n;
    logic sram_hold;
    logic apb_rst_n;

    ssw_core_reset u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .core_rst_n (core_rst_n),
        .sram_hold  (sram_hold)
    );

    ssw_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n     (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    // Register fields
    logic        ctrl_enable;
    logic        ctrl_learn_timing;
    logic        ctrl_learn_position;
    logic [15:0] pattern_step;
    logic [5:0]  integ_len;
    logic [3:0]  env_shift;
    logic [15:0] rec_hi;
    logic [15:0] rec_lo;
    logic [31:0] sync_pos;
    logic [31:0] sync_neg;
    logic [11:0] sync_thresh;
    logic [31:0] win_first;
    logic [31:0] win_pitch;
    logic [19:0] win_half;
    logic [31:0] sync_offset;
    logic [23:0] freq_center;
    logic [11:0] loop_kp;
    logic [11:0] loop_ki;
    logic [4:0]  loop_shift;
    logic [3:0]  learn_shift_timing;
    logic [3:0]  learn_shift_position;

    // Gated clocks
    logic clk_demod;
    logic clk_sync;
    logic clk_writer;
    logic clk_recram;
    logic clk_loop;
    logic clk_regs;
    logic [TRACKERS-1:0] clk_tracker;

    logic demod_wake;
    logic sync_wake;
    logic writer_wake;
    logic recram_wake;
    logic loop_wake;
    logic regs_wake;
    logic [TRACKERS-1:0] tracker_wake;

    ssw_clock_gate u_cg_demod (
        .clk     (clk),
        .enable  (demod_wake),
        .scan_en (scan_en),
        .gclk    (clk_demod)
    );

    ssw_clock_gate u_cg_sync (
        .clk     (clk),
        .enable  (sync_wake),
        .scan_en (scan_en),
        .gclk    (clk_sync)
    );

    ssw_clock_gate u_cg_writer (
        .clk     (clk),
        .enable  (writer_wake),
        .scan_en (scan_en),
        .gclk    (clk_writer)
    );

    ssw_clock_gate u_cg_recram (
        .clk     (clk),
        .enable  (recram_wake),
        .scan_en (scan_en),
        .gclk    (clk_recram)
    );

    ssw_clock_gate u_cg_loop (
        .clk     (clk),
        .enable  (loop_wake),
        .scan_en (scan_en),
        .gclk    (clk_loop)
    );

    ssw_clock_gate u_cg_regs (
        .clk     (clk),
        .enable  (regs_wake),
        .scan_en (scan_en),
        .gclk    (clk_regs)
    );

    for (genvar t = 0; t < TRACKERS; t++) begin : g_cg_tracker
        ssw_clock_gate u_cg_tracker (
            .clk     (clk),
            .enable  (tracker_wake[t]),
            .scan_en (scan_en),
            .gclk    (clk_tracker[t])
        );
    end

    // Sample input
    logic [47:0] demod_data;
    logic        demod_valid;
    logic [47:0] sync_data;
    logic        sync_valid;

    ssw_sample_in u_sample_in (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .adc_data    (adc_data),
        .adc_valid   (adc_valid),
        .demod_data  (demod_data),
        .demod_valid (demod_valid),
        .sync_data   (sync_data),
        .sync_valid  (sync_valid)
    );

    // Search window and sample count
    logic        count_load;
    logic [31:0] count_load_value;
    logic [31:0] count_value;
    logic [31:0] word_count;
    logic [31:0] word_offset;
    logic [31:0] word_expect;
    logic [8:0]  word_spiral;
    logic [8:0]  word_tag_spiral;
    logic        word_inside;
    logic        word_opens;
    logic        word_closes;
    logic        word_interval_start;
    logic        window_open;
    logic [8:0]  window_spiral;

    ssw_window u_window (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .enable              (ctrl_enable),
        .win_first           (win_first),
        .win_pitch           (win_pitch),
        .win_half            (win_half),
        .integ_len           (integ_len),
        .count_load          (count_load),
        .count_load_value    (count_load_value),
        .count_value         (count_value),
        .word_count          (word_count),
        .word_offset         (word_offset),
        .word_expect         (word_expect),
        .word_spiral         (word_spiral),
        .word_tag_spiral     (word_tag_spiral),
        .word_inside         (word_inside),
        .word_opens          (word_opens),
        .word_closes         (word_closes),
        .word_interval_start (word_interval_start),
        .window_open         (window_open),
        .window_spiral       (window_spiral)
    );

    // Demodulator
    logic        point_valid;
    logic [15:0] point_value;
    logic [31:0] point_offset;
    logic [8:0]  point_spiral;
    logic        point_inside;
    logic        point_window_end;

    ssw_demod u_demod (
        .clk                 (clk_demod),
        .rst_n               (core_rst_n),
        .pattern_step        (pattern_step),
        .env_shift           (env_shift),
        .demod_data          (demod_data),
        .demod_valid         (demod_valid),
        .word_count          (word_count),
        .word_offset         (word_offset),
        .word_tag_spiral     (word_tag_spiral),
        .word_inside         (word_inside),
        .word_closes         (word_closes),
        .word_interval_start (word_interval_start),
        .point_valid         (point_valid),
        .point_value         (point_value),
        .point_offset        (point_offset),
        .point_spiral        (point_spiral),
        .point_inside        (point_inside),
        .point_window_end    (point_window_end),
        .wake                (demod_wake)
    );

    // Sync-mark detector
    logic        mark_valid;
    logic [31:0] mark_time;
    logic [11:0] mark_corr;
    logic [8:0]  mark_spiral;
    logic        nomark_valid;
    logic [8:0]  nomark_spiral;

    ssw_sync_detect u_sync_detect (
        .clk           (clk_sync),
        .rst_n         (core_rst_n),
        .sync_pos      (sync_pos),
        .sync_neg      (sync_neg),
        .sync_thresh   (sync_thresh),
        .sync_data     (sync_data),
        .sync_valid    (sync_valid),
        .word_count    (word_count),
        .word_spiral   (word_spiral),
        .word_inside   (word_inside),
        .word_closes   (word_closes),
        .mark_valid    (mark_valid),
        .mark_time     (mark_time),
        .mark_corr     (mark_corr),
        .mark_spiral   (mark_spiral),
        .nomark_valid  (nomark_valid),
        .nomark_spiral (nomark_spiral),
        .wake          (sync_wake)
    );

    // Record writer, record buffers and trackers
    logic [15:0] pc_even;
    logic [8:0]  pc_even_spiral;
    logic [15:0] pc_odd;
    logic [8:0]  pc_odd_spiral;

    logic [TRACKERS-1:0]       tracker_start;
    logic [TRACKERS-1:0][9:0]  tracker_count;
    logic [TRACKERS-1:0][8:0]  tracker_peak;
    logic [TRACKERS-1:0]       tracker_read;
    logic [TRACKERS-1:0][7:0]  tracker_addr;
    logic [TRACKERS-1:0][31:0] tracker_rdata;
    logic [TRACKERS-1:0]       tracker_rvalid;
    logic [TRACKERS-1:0]       tracker_done;
    logic [TRACKERS-1:0][2:0]  tracker_status;
    logic [TRACKERS-1:0][12:0] tracker_center;
    logic [TRACKERS-1:0]       tracker_busy;

    logic        result_valid;
    logic [2:0]  result_status;
    logic [12:0] result_center;
    logic [8:0]  result_spiral;
    logic [31:0] result_offset;
    logic [5:0]  result_len;
    logic [15:0] result_pc;

    logic        drop_valid;
    logic [2:0]  drop_cause;
    logic [8:0]  drop_spiral;
    logic        held_valid;

    logic        capture_arm;
    logic        capture_release;
    logic        capture_armed;
    logic        held;
    logic [1:0]  held_buffer;
    logic [8:0]  held_spiral;
    logic [8:0]  held_peak;
    logic [9:0]  held_count;
    logic [31:0] held_offset;
    logic [15:0] held_pc;
    logic [5:0]  held_len;
    logic [2:0]  held_status;
    logic        record_open;
    logic [3:0]  buffer_busy;

    logic        fw_rec_req;
    logic [9:0]  fw_rec_addr;
    logic        fw_rec_done;
    logic        fw_rec_error;
    logic [31:0] fw_rec_rdata;

    logic [3:0]       rec_req;
    logic [3:0]       rec_write;
    logic [3:0][7:0]  rec_addr;
    logic [3:0][31:0] rec_wdata;
    logic [3:0][31:0] rec_wmask;
    logic [3:0][31:0] rec_rdata;

    ssw_record_writer #(
        .TRACKERS (TRACKERS)
    ) u_record_writer (
        .clk              (clk_writer),
        .rst_n            (core_rst_n),
        .enable           (ctrl_enable),
        .rec_hi           (rec_hi),
        .rec_lo           (rec_lo),
        .integ_len        (integ_len),
        .point_valid      (point_valid),
        .point_value      (point_value),
        .point_offset     (point_offset),
        .point_spiral     (point_spiral),
        .point_inside     (point_inside),
        .point_window_end (point_window_end),
        .pc_even          (pc_even),
        .pc_even_spiral   (pc_even_spiral),
        .pc_odd           (pc_odd),
        .pc_odd_spiral    (pc_odd_spiral),
        .tracker_start    (tracker_start),
        .tracker_count    (tracker_count),
        .tracker_peak     (tracker_peak),
        .tracker_read     (tracker_read),
        .tracker_addr     (tracker_addr),
        .tracker_rdata    (tracker_rdata),
        .tracker_rvalid   (tracker_rvalid),
        .tracker_done     (tracker_done),
        .tracker_status   (tracker_status),
        .tracker_center   (tracker_center),
        .tracker_busy     (tracker_busy),
        .result_valid     (result_valid),
        .result_status    (result_status),
        .result_center    (result_center),
        .result_spiral    (result_spiral),
        .result_offset    (result_offset),
        .result_len       (result_len),
        .result_pc        (result_pc),
        .drop_valid       (drop_valid),
        .drop_cause       (drop_cause),
        .drop_spiral      (drop_spiral),
        .held_valid       (held_valid),
        .capture_arm      (capture_arm),
        .capture_release  (capture_release),
        .capture_armed    (capture_armed),
        .held             (held),
        .held_buffer      (held_buffer),
        .held_spiral      (held_spiral),
        .held_peak        (held_peak),
        .held_count       (held_count),
        .held_offset      (held_offset),
        .held_pc          (held_pc),
        .held_len         (held_len),
        .held_status      (held_status),
        .record_open      (record_open),
        .buffer_busy      (buffer_busy),
        .fw_rec_req       (fw_rec_req),
        .fw_rec_addr      (fw_rec_addr),
        .fw_rec_done      (fw_rec_done),
        .fw_rec_error     (fw_rec_error),
        .fw_rec_rdata     (fw_rec_rdata),
        .rec_req          (rec_req),
        .rec_write        (rec_write),
        .rec_addr         (rec_addr),
        .rec_wdata        (rec_wdata),
        .rec_wmask        (rec_wmask),
        .rec_rdata        (rec_rdata),
        .wake             (writer_wake),
        .recram_wake      (recram_wake)
    );

    ssw_sram_256x32 u_rec_ram0 (
        .clk     (clk_recram),
        .hold    (sram_hold),
        .scan_en (scan_en),
        .req     (rec_req[0]),
        .write   (rec_write[0]),
        .addr    (rec_addr[0]),
        .wdata   (rec_wdata[0]),
        .wmask   (rec_wmask[0]),
        .rdata   (rec_rdata[0])
    );

    ssw_sram_256x32 u_rec_ram1 (
        .clk     (clk_recram),
        .hold    (sram_hold),
        .scan_en (scan_en),
        .req     (rec_req[1]),
        .write   (rec_write[1]),
        .addr    (rec_addr[1]),
        .wdata   (rec_wdata[1]),
        .wmask   (rec_wmask[1]),
        .rdata   (rec_rdata[1])
    );

    ssw_sram_256x32 u_rec_ram2 (
        .clk     (clk_recram),
        .hold    (sram_hold),
        .scan_en (scan_en),
        .req     (rec_req[2]),
        .write   (rec_write[2]),
        .addr    (rec_addr[2]),
        .wdata   (rec_wdata[2]),
        .wmask   (rec_wmask[2]),
        .rdata   (rec_rdata[2])
    );

    ssw_sram_256x32 u_rec_ram3 (
        .clk     (clk_recram),
        .hold    (sram_hold),
        .scan_en (scan_en),
        .req     (rec_req[3]),
        .write   (rec_write[3]),
        .addr    (rec_addr[3]),
        .wdata   (rec_wdata[3]),
        .wmask   (rec_wmask[3]),
        .rdata   (rec_rdata[3])
    );

    for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
        ssw_tracker u_tracker (
            .clk    (clk_tracker[t]),
            .rst_n  (core_rst_n),
            .start  (tracker_start[t]),
            .count  (tracker_count[t]),
            .peak   (tracker_peak[t]),
            .read   (tracker_read[t]),
            .addr   (tracker_addr[t]),
            .rdata  (tracker_rdata[t]),
            .rvalid (tracker_rvalid[t]),
            .done   (tracker_done[t]),
            .status (tracker_status[t]),
            .center (tracker_center[t]),
            .busy   (tracker_busy[t]),
            .wake   (tracker_wake[t])
        );
    end

    // Loop logic and correction tables
    logic        mark_event;
    logic [15:0] mark_error;
    logic [8:0]  mark_event_spiral;
    logic [31:0] mark_event_time;
    logic [11:0] mark_event_corr;
    logic        fit_event;
    logic [2:0]  fit_status;
    logic [12:0] fit_center;
    logic [8:0]  fit_spiral;

    logic        fw_tab_req;
    logic        fw_tab_write;
    logic [8:0]  fw_tab_addr;
    logic [31:0] fw_tab_wdata;
    logic        fw_tab_done;
    logic [31:0] fw_tab_rdata;

    logic        tab_even_req;
    logic        tab_even_write;
    logic [7:0]  tab_even_addr;
    logic [31:0] tab_even_wdata;
    logic [31:0] tab_even_wmask;
    logic [31:0] tab_even_rdata;
    logic        tab_odd_req;
    logic        tab_odd_write;
    logic [7:0]  tab_odd_addr;
    logic [31:0] tab_odd_wdata;
    logic [31:0] tab_odd_wmask;
    logic [31:0] tab_odd_rdata;

    ssw_loop u_loop (
        .clk                  (clk_loop),
        .rst_n                (core_rst_n),
        .enable               (ctrl_enable),
        .learn_timing         (ctrl_learn_timing),
        .learn_position       (ctrl_learn_position),
        .sync_offset          (sync_offset),
        .freq_center          (freq_center),
        .loop_kp              (loop_kp),
        .loop_ki              (loop_ki),
        .loop_shift           (loop_shift),
        .learn_shift_timing   (learn_shift_timing),
        .learn_shift_position (learn_shift_position),
        .word_opens           (word_opens),
        .word_spiral          (word_spiral),
        .word_expect          (word_expect),
        .mark_valid           (mark_valid),
        .mark_time            (mark_time),
        .mark_corr            (mark_corr),
        .mark_spiral          (mark_spiral),
        .result_valid         (result_valid),
        .result_status        (result_status),
        .result_center        (result_center),
        .result_spiral        (result_spiral),
        .result_offset        (result_offset),
        .result_len           (result_len),
        .result_pc            (result_pc),
        .pc_even              (pc_even),
        .pc_even_spiral       (pc_even_spiral),
        .pc_odd               (pc_odd),
        .pc_odd_spiral        (pc_odd_spiral),
        .wcs_freq_word        (wcs_freq_word),
        .wcs_freq_valid       (wcs_freq_valid),
        .srv_pos_err          (srv_pos_err),
        .srv_pos_spiral       (srv_pos_spiral),
        .srv_pos_valid        (srv_pos_valid),
        .mark_event           (mark_event),
        .mark_error           (mark_error),
        .mark_event_spiral    (mark_event_spiral),
        .mark_event_time      (mark_event_time),
        .mark_event_corr      (mark_event_corr),
        .fit_event            (fit_event),
        .fit_status           (fit_status),
        .fit_center           (fit_center),
        .fit_spiral           (fit_spiral),
        .fw_tab_req           (fw_tab_req),
        .fw_tab_write         (fw_tab_write),
        .fw_tab_addr          (fw_tab_addr),
        .fw_tab_wdata         (fw_tab_wdata),
        .fw_tab_done          (fw_tab_done),
        .fw_tab_rdata         (fw_tab_rdata),
        .tab_even_req         (tab_even_req),
        .tab_even_write       (tab_even_write),
        .tab_even_addr        (tab_even_addr),
        .tab_even_wdata       (tab_even_wdata),
        .tab_even_wmask       (tab_even_wmask),
        .tab_even_rdata       (tab_even_rdata),
        .tab_odd_req          (tab_odd_req),
        .tab_odd_write        (tab_odd_write),
        .tab_odd_addr         (tab_odd_addr),
        .tab_odd_wdata        (tab_odd_wdata),
        .tab_odd_wmask        (tab_odd_wmask),
        .tab_odd_rdata        (tab_odd_rdata),
        .wake                 (loop_wake)
    );

    ssw_sram_256x32 u_tab_ram_even (
        .clk     (clk_loop),
        .hold    (sram_hold),
        .scan_en (scan_en),
        .req     (tab_even_req),
        .write   (tab_even_write),
        .addr    (tab_even_addr),
        .wdata   (tab_even_wdata),
        .wmask   (tab_even_wmask),
        .rdata   (tab_even_rdata)
    );

    ssw_sram_256x32 u_tab_ram_odd (
        .clk     (clk_loop),
        .hold    (sram_hold),
        .scan_en (scan_en),
        .req     (tab_odd_req),
        .write   (tab_odd_write),
        .addr    (tab_odd_addr),
        .wdata   (tab_odd_wdata),
        .wmask   (tab_odd_wmask),
        .rdata   (tab_odd_rdata)
    );

    // Register file and APB bridge
    logic        core_req;
    logic        core_req_write;
    logic [12:0] core_req_addr;
    logic [31:0] core_req_wdata;
    logic        core_resp;
    logic [31:0] core_resp_rdata;
    logic        core_resp_error;
    logic        core_req_pending;
    logic        irq_level;

    ssw_regs u_regs (
        .clk                  (clk_regs),
        .rst_n                (core_rst_n),
        .req                  (core_req),
        .req_write            (core_req_write),
        .req_addr             (core_req_addr),
        .req_wdata            (core_req_wdata),
        .resp                 (core_resp),
        .resp_rdata           (core_resp_rdata),
        .resp_error           (core_resp_error),
        .req_pending          (core_req_pending),
        .ctrl_enable          (ctrl_enable),
        .ctrl_learn_timing    (ctrl_learn_timing),
        .ctrl_learn_position  (ctrl_learn_position),
        .pattern_step         (pattern_step),
        .integ_len            (integ_len),
        .env_shift            (env_shift),
        .rec_hi               (rec_hi),
        .rec_lo               (rec_lo),
        .sync_pos             (sync_pos),
        .sync_neg             (sync_neg),
        .sync_thresh          (sync_thresh),
        .win_first            (win_first),
        .win_pitch            (win_pitch),
        .win_half             (win_half),
        .sync_offset          (sync_offset),
        .freq_center          (freq_center),
        .loop_kp              (loop_kp),
        .loop_ki              (loop_ki),
        .loop_shift           (loop_shift),
        .learn_shift_timing   (learn_shift_timing),
        .learn_shift_position (learn_shift_position),
        .window_open          (window_open),
        .window_spiral        (window_spiral),
        .record_open          (record_open),
        .buffer_busy          (buffer_busy),
        .count_value          (count_value),
        .count_load           (count_load),
        .count_load_value     (count_load_value),
        .mark_event           (mark_event),
        .mark_error           (mark_error),
        .mark_event_spiral    (mark_event_spiral),
        .mark_event_time      (mark_event_time),
        .mark_event_corr      (mark_event_corr),
        .nomark_valid         (nomark_valid),
        .fit_event            (fit_event),
        .fit_status           (fit_status),
        .fit_center           (fit_center),
        .fit_spiral           (fit_spiral),
        .drop_valid           (drop_valid),
        .drop_cause           (drop_cause),
        .drop_spiral          (drop_spiral),
        .held_valid           (held_valid),
        .capture_arm          (capture_arm),
        .capture_release      (capture_release),
        .capture_armed        (capture_armed),
        .held                 (held),
        .held_buffer          (held_buffer),
        .held_spiral          (held_spiral),
        .held_peak            (held_peak),
        .held_count           (held_count),
        .held_offset          (held_offset),
        .held_pc              (held_pc),
        .held_len             (held_len),
        .held_status          (held_status),
        .fw_tab_req           (fw_tab_req),
        .fw_tab_write         (fw_tab_write),
        .fw_tab_addr          (fw_tab_addr),
        .fw_tab_wdata         (fw_tab_wdata),
        .fw_tab_done          (fw_tab_done),
        .fw_tab_rdata         (fw_tab_rdata),
        .fw_rec_req           (fw_rec_req),
        .fw_rec_addr          (fw_rec_addr),
        .fw_rec_done          (fw_rec_done),
        .fw_rec_error         (fw_rec_error),
        .fw_rec_rdata         (fw_rec_rdata),
        .irq_level            (irq_level),
        .wake                 (regs_wake)
    );

    ssw_apb_bridge u_apb_bridge (
        .pclk             (pclk),
        .apb_rst_n        (apb_rst_n),
        .rst_n            (rst_n),
        .apb_addr         (apb_addr),
        .apb_sel          (apb_sel),
        .apb_enable       (apb_enable),
        .apb_write        (apb_write),
        .apb_wdata        (apb_wdata),
        .apb_rdata        (apb_rdata),
        .apb_ready        (apb_ready),
        .apb_slverr       (apb_slverr),
        .apb_irq          (apb_irq),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .core_req         (core_req),
        .core_req_write   (core_req_write),
        .core_req_addr    (core_req_addr),
        .core_req_wdata   (core_req_wdata),
        .core_resp        (core_resp),
        .core_resp_rdata  (core_resp_rdata),
        .core_resp_error  (core_resp_error),
        .core_req_pending (core_req_pending),
        .irq_level        (irq_level)
    );

    // Scan outputs, driven by the chains once they are stitched
    assign scan_out = '0;

endmodule
