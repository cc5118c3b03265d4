// Revision byte of the ID register, one value for each layout: 0x03 for the
// base layers of release 1.3. The register file's tie cells, the bench and
// the model take it from here.
package bsc_revision_pkg;

  localparam logic [7:0] REVISION = 8'h03;

endpackage
