#include "sfu_model.h"

#include <stdio.h>

int main(int argc, char **argv)
{
    sfu_table table;
    char path[4096];

    if (argc != 2) {
        fprintf(stderr, "usage: %s output_directory\n", argv[0]);
        return 2;
    }

    sfu_table_build(&table);
    snprintf(path, sizeof path, "%s/table.hex", argv[1]);
    if (sfu_table_write(&table, path) != 0) {
        perror(path);
        return 1;
    }

    sfu_table_build_alternate(&table);
    snprintf(path, sizeof path, "%s/table_alt.hex", argv[1]);
    if (sfu_table_write(&table, path) != 0) {
        perror(path);
        return 1;
    }
    return 0;
}
