// ==========================================================================
// asf_lane_hash.v : k-mer to seed bucket fold
// ==========================================================================

module asf_lane_hash (
    input  wire [21:0] kmer,
    output wire [5:0]  bucket
);

    assign bucket = kmer[5:0] ^ kmer[11:6] ^ kmer[17:12] ^ {2'b00, kmer[21:18]};

endmodule
