// Revision byte of the ID register: 0x01 for the base layers, 0x02 for the
// first metal revision. The register file's tie cells, the bench and the
// model all take it from here. Top level only, so that the partition's
// sources stay those of the base layers.
package bsc_revision_pkg;

  localparam logic [7:0] REVISION = 8'h02;

endpackage
