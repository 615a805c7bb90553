module regbus_receive #(
    parameter int FRAME_WORDS = 368,
    parameter int PACKETS     = 16
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        request_valid,
    output logic        request_ready,
    input  logic [31:0] request_data,
    input  logic        request_last,
    input  logic [10:0] request_bytes,
    input  logic [47:0] request_mac,
    input  logic [31:0] request_ip,
    input  logic [15:0] request_port,
    output logic        length_drop,

    output logic        packet_valid,
    input  logic        packet_take,
    output logic [31:0] packet_header,
    output logic [8:0]  packet_words,
    output logic [8:0]  packet_start,
    output logic [47:0] packet_mac,
    output logic [31:0] packet_ip,
    output logic [15:0] packet_port,

    input  logic        in_use,
    input  logic [8:0]  in_use_start,

    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);
    localparam int INDEX_BITS = $clog2(PACKETS);
    localparam int ENTRY_BITS = 32 + 9 + 9 + 48 + 32 + 16;

    // The stream is registered before anything else is decided on it, so
    // that no path of the stack runs on into the store or the packet list.
    // Only the length check is made on the way in.
    logic        accept;
    logic        open;
    logic        taken;
    logic        word_first;
    logic        taken_last;
    logic        length_good;
    logic [31:0] word_data;
    logic [47:0] word_mac;
    logic [31:0] word_ip;
    logic [15:0] word_port;

    assign accept = request_valid && request_ready;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            taken      <= 1'b0;
            taken_last <= 1'b0;
            open       <= 1'b0;
        end else begin
            taken      <= accept;
            taken_last <= accept && request_last;
            if (accept)
                open <= !request_last;
        end

    always_ff @(posedge clk) begin
        word_first  <= !open;
        word_data   <= request_data;
        length_good <= request_bytes[1:0] == 2'd0 && request_bytes != 0 &&
                       request_bytes <= 11'(4 * FRAME_WORDS);
        word_mac    <= request_mac;
        word_ip     <= request_ip;
        word_port   <= request_port;
    end

    // word store, one DP16KD
    logic        store_write;
    logic [8:0]  store_address;
    logic        ram_write;
    logic [8:0]  ram_address;
    logic [31:0] ram_data;

    // A word reaches the store two cycles after it is taken, and a packet
    // enters the list one cycle after its last word is taken. The execute
    // stage reads no word of a packet before the third cycle after the packet
    // is listed, so it never reads a word still held here.
    always_ff @(posedge clk or posedge rst)
        if (rst)
            ram_write <= 1'b0;
        else
            ram_write <= store_write;

    always_ff @(posedge clk) begin
        ram_address <= store_address;
        ram_data    <= word_data;
    end

    regbus_ram u_store (
        .clk           (clk),
        .write_enable  (ram_write),
        .write_address (ram_address),
        .write_data    (ram_data),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // packet list
    logic [ENTRY_BITS-1:0] entries [PACKETS];
    logic [INDEX_BITS:0]   head;
    logic [INDEX_BITS:0]   tail;
    logic                  list_full;
    logic                  push;

    assign packet_valid = head != tail;
    assign list_full    = (tail - head) == (INDEX_BITS + 1)'(PACKETS);
    assign {packet_header, packet_words, packet_start, packet_mac, packet_ip, packet_port} =
        entries[head[INDEX_BITS-1:0]];

    // words still needed start at the oldest packet in the header or execute
    // stage, or else at the oldest packet in the list
    logic [8:0] write_pointer;
    logic [8:0] in_use_distance;
    logic [8:0] listed_distance;
    logic [8:0] wanted_words;
    logic       wanted_seen;
    logic       in_use_seen;
    logic       listed_seen;
    logic       full_seen;
    logic       store_fits;

    // Both candidates and the length of the waiting datagram are registered
    // before the choice, to keep the choice out of the carry chains. A
    // datagram that fails the length check is dropped and needs no room.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            in_use_distance <= '0;
            listed_distance <= '0;
            wanted_words    <= '0;
            wanted_seen     <= 1'b0;
            in_use_seen     <= 1'b0;
            listed_seen     <= 1'b0;
            full_seen       <= 1'b1;
        end else begin
            in_use_distance <= write_pointer - in_use_start;
            listed_distance <= write_pointer - packet_start;
            wanted_words    <= request_bytes[1:0] == 2'd0 && request_bytes <= 11'(4 * FRAME_WORDS)
                               ? request_bytes[10:2] : 9'd0;
            wanted_seen     <= request_valid;
            in_use_seen     <= in_use;
            listed_seen     <= packet_valid;
            full_seen       <= list_full;
        end

    // The datagram fits when the occupied words and its own stay below 512,
    // so the occupied count is never 512, which would read as 0.
    logic in_use_over;
    logic listed_over;

    assign in_use_over = {1'b0, in_use_distance} + {1'b0, wanted_words} > 10'd511;
    assign listed_over = {1'b0, listed_distance} + {1'b0, wanted_words} > 10'd511;
    assign store_fits  = in_use_seen ? !in_use_over : !listed_seen || !listed_over;

    // a datagram is taken only when it fits whole
    logic        keep_next;
    logic [8:0]  count;
    logic [31:0] first_word;
    logic [47:0] source_mac;
    logic [31:0] source_ip;
    logic [15:0] source_port;
    logic        keep_word;
    logic        room_next;
    logic        space_seen;
    logic [2:0]  accept_seen;

    // The space check passes three registers and the write pointer moves a
    // cycle after the word is taken, so room in a cycle reflects the store as
    // it was four cycles before. A datagram only moves the write pointer and
    // the tail, both on a word taken, and room is cleared for four cycles
    // after every word taken, so it never counts space that a datagram just
    // written occupies. Everything else only frees space, so the older view
    // is safe. The length checked is that of a datagram already offered two
    // cycles before, and the stack holds a datagram and its length unchanged
    // from its offer until its last word is taken, so room is never given on
    // the length of another datagram.
    assign room_next   = !accept && accept_seen == 3'b000 && space_seen;
    assign keep_word   = word_first ? length_good : keep_next;
    assign store_write = taken && keep_word;
    assign push        = taken_last && keep_word;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            request_ready <= 1'b0;
            space_seen    <= 1'b0;
            accept_seen   <= '0;
        end else begin
            space_seen    <= store_fits && !full_seen && wanted_seen && request_valid;
            accept_seen   <= {accept_seen[1:0], accept};
            request_ready <= (accept ? !request_last : open) || room_next;
        end

    // Whether the next word of a datagram is stored is decided a word ahead.
    // The store address runs ahead of the write pointer inside a datagram and
    // falls back to it when a datagram is dropped.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            keep_next     <= 1'b0;
            count         <= '0;
            store_address <= '0;
            write_pointer <= '0;
            tail          <= '0;
            head          <= '0;
            length_drop   <= 1'b0;
        end else begin
            length_drop <= 1'b0;

            if (taken) begin
                if (word_first) begin
                    keep_next <= length_good;
                    count     <= 9'd1;
                end else if (keep_word) begin
                    keep_next <= count != 9'(FRAME_WORDS - 1);
                    count     <= count + 1'b1;
                end

                if (keep_word)
                    store_address <= store_address + 1'b1;
            end

            if (push) begin
                write_pointer <= store_address + 1'b1;
                tail          <= tail + 1'b1;
            end else if (taken_last) begin
                store_address <= write_pointer;
                length_drop   <= 1'b1;
            end

            if (packet_take && packet_valid)
                head <= head + 1'b1;
        end

    always_ff @(posedge clk)
        if (taken && word_first) begin
            first_word  <= word_data;
            source_mac  <= word_mac;
            source_ip   <= word_ip;
            source_port <= word_port;
        end

    always_ff @(posedge clk)
        if (push)
            entries[tail[INDEX_BITS-1:0]] <= word_first
                ? {word_data, 9'd1, write_pointer, word_mac, word_ip, word_port}
                : {first_word, count + 1'b1, write_pointer, source_mac, source_ip, source_port};
endmodule
